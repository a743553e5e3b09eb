const
  ROWS: 2;
  BUCKETS: 3;
  WAYS: 2;
  SLOTS: 3;
  LANES: 2;
  QUEUE: 2;
  WINDOW: 4;
  SPAN: 2;
  LINES: 6;

-- an undefined field is idle
type
  Row: 0..ROWS - 1;
  Bucket: 0..BUCKETS - 1;
  Tag: 0..(BUCKETS - 1) / ROWS;
  Way: 0..WAYS - 1;
  Ways: 0..WAYS;
  Slot: 0..SLOTS - 1;
  Slots: 0..SLOTS;
  Lane: scalarset(LANES);
  Index: 0..QUEUE - 1;
  Line: 0..LINES - 1;
  Lines: 0..LINES;

  -- the ways hold anchor lines, an undefined way is not valid
  Image: record
    ways: array [Way] of Line;
    pointer: Way;
  end;

  RowState: record
    valid: boolean;
    tag: Tag;
    dirty: boolean;
    image: Image;
  end;

  Anchor: record
    line: Line;
    bucket: Bucket;
    expect: Image;
  end;

  Operation: record
    install: boolean;
    slot: Slot;
    bucket: Bucket;
    data: RowState;
    pendingSeen: boolean;
  end;

  Written: record
    row: Row;
    data: RowState;
  end;

  SlotState: record
    state: enum { Probe, Filled, Installing, Waiting, Comparing, Done };
    line: Line;
    bucket: Bucket;
    expect: Image;
    fill: Image;
    left: Ways;
  end;

var
  phase: boolean;
  hold: boolean;
  op1: Operation;
  op2: Operation;
  op3: Operation;
  last: Written;
  writing: boolean;
  sram: array [Row] of RowState;
  pending: array [Row] of boolean;

  queue: array [Index] of Anchor;
  ring: array [Slot] of SlotState;
  head: Slot;
  used: Slots;
  lanes: array [Lane] of Slot;
  retired: Line;

  written: Lines;
  dram: array [Bucket] of Image;
  reference: array [Bucket] of Image;

function rowOf(b: Bucket): Row;
begin
  return b % ROWS;
end;

function tagOf(b: Bucket): Tag;
begin
  return b / ROWS;
end;

function slotAt(k: Slots): Slot;
begin
  return (head + k) % SLOTS;
end;

function sameImage(a: Image; b: Image): boolean;
begin
  if a.pointer != b.pointer then
    return false;
  endif;
  for w: Way do
    if isundefined(a.ways[w]) != isundefined(b.ways[w]) then
      return false;
    endif;
    if !isundefined(a.ways[w]) & a.ways[w] != b.ways[w] then
      return false;
    endif;
  endfor;
  return true;
end;

function validWays(image: Image): Ways;
var n: Ways;
begin
  n := 0;
  for w: Way do
    if !isundefined(image.ways[w]) then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function inserted(image: Image; line: Line): Image;
var result: Image;
begin
  result := image;
  result.ways[image.pointer] := line;
  result.pointer := (image.pointer + 1) % WAYS;
  return result;
end;

function queued(): 0..QUEUE;
var n: 0..QUEUE;
begin
  n := 0;
  for i: Index do
    if !isundefined(queue[i].line) then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function inFlight(): 0..3;
var n: 0..3;
begin
  n := 0;
  if !isundefined(op1.install) & !op1.install then n := n + 1; endif;
  if !isundefined(op2.install) & !op2.install then n := n + 1; endif;
  if !isundefined(op3.install) & !op3.install then n := n + 1; endif;
  return n;
end;

-- the oldest anchor not yet retired, in the tracker or still in the queue
function oldestLine(): Line;
begin
  if used > 0 then
    return ring[head].line;
  endif;
  return queue[0].line;
end;

function unretired(): boolean;
begin
  return used > 0 | !isundefined(queue[0].line);
end;

-- lines a .. a + SPAN - 1 hold the anchor's bytes, cut at the packet end
function bytesIn(a: Line): boolean;
begin
  return a + SPAN <= written | written = LINES;
end;

function bytesKept(a: Line): boolean;
begin
  return a + WINDOW >= written;
end;

function inWindow(a: Line): boolean;
begin
  return bytesIn(a) & bytesKept(a);
end;

function fillReady(): boolean;
begin
  return exists s: Slot do !isundefined(ring[s].state) & ring[s].state = Filled end;
end;

-- a lookup is selected only with a tracker slot kept for every lookup in flight
function lookupReady(): boolean;
var n: 0..3;
begin
  n := inFlight();
  return n < QUEUE & !isundefined(queue[n].line) & !pending[rowOf(queue[n].bucket)] & used + n < SLOTS;
end;

procedure popQueue();
begin
  for i: Index do
    if i < QUEUE - 1 then
      queue[i] := queue[i + 1];
    endif;
  endfor;
  undefine queue[QUEUE - 1];
end;

-- an anchor that has its bucket image takes its candidates
procedure candidates(s: Slot; image: Image);
begin
  undefine ring[s].expect;
  undefine ring[s].fill;
  ring[s].left := validWays(image);
  if ring[s].left = 0 then
    ring[s].state := Done;
  else
    ring[s].state := Waiting;
  endif;
end;

startstate "reset"
begin
  phase := false;
  hold := false;
  undefine op1;
  undefine op2;
  undefine op3;
  undefine last;
  writing := false;
  for r: Row do
    undefine sram[r];
    sram[r].valid := false;
    pending[r] := false;
  endfor;
  undefine queue;
  undefine ring;
  head := 0;
  used := 0;
  undefine lanes;
  undefine retired;
  written := 0;
  for b: Bucket do
    undefine dram[b];
    dram[b].pointer := 0;
    undefine reference[b];
    reference[b].pointer := 0;
  endfor;
end;

-- input: one history line, with or without an anchor in it

ruleset b: 0..BUCKETS do
  rule "line written"
    written < LINES & (!unretired() | written < oldestLine() + WINDOW)
  ==>
  var n: 0..QUEUE;
  begin
    n := queued();
    if b < BUCKETS & n < QUEUE then
      queue[n].line := written;
      queue[n].bucket := b;
      queue[n].expect := reference[b];
      reference[b] := inserted(reference[b], written);
    endif;
    written := written + 1;
  endrule;
endruleset;

-- probes return in any order, each with the bucket as memory holds it then

ruleset s: Slot do
  rule "fill returns"
    !isundefined(ring[s].state) & ring[s].state = Probe
  ==>
  begin
    ring[s].state := Filled;
    ring[s].fill := dram[ring[s].bucket];
  endrule;
endruleset;

-- slice pipeline: select, macro address, macro read, compare. The row that a
-- compare writes reaches the macro at the end of the next cycle.

-- one rule firing is one clock cycle, and any ready fill may be taken first
ruleset pick: Slot do
  rule "cycle"
    (!isundefined(op1.install) | !isundefined(op2.install) | !isundefined(op3.install) | writing |
     fillReady() | lookupReady()) &
    ((pick = 0 & !fillReady()) | (!isundefined(ring[pick].state) & ring[pick].state = Filled))
  ==>
  var read: RowState;
      before: array [Row] of boolean;
      old: RowState;
      fresh: RowState;
      row: Row;
      abort: boolean;
      wrote: boolean;
      n: 0..3;
      haveFill: boolean;
      s: Slot;
  begin
    before := pending;

    -- macro read of op1 sees the array before this edge's write
    undefine read;
    if !isundefined(op1.install) then
      read := sram[rowOf(op1.bucket)];
    endif;
    if writing then
      sram[last.row] := last.data;
      writing := false;
    endif;

    -- compare stage, the last written row bypasses a stale read
    abort := false;
    wrote := false;
    undefine fresh;
    if !isundefined(op3.install) then
      row := rowOf(op3.bucket);
      old := op3.data;
      if !isundefined(last.row) & last.row = row then
        old := last.data;
      endif;

      if op3.install then
        s := op3.slot;
        if old.valid & old.dirty then
          dram[old.tag * ROWS + row] := old.image;
        endif;
        assert sameImage(ring[s].fill, ring[s].expect) "lookup after a fill saw other than the sequential bucket";
        fresh.valid := true;
        fresh.tag := tagOf(op3.bucket);
        fresh.dirty := true;
        fresh.image := inserted(ring[s].fill, ring[s].line);
        candidates(s, ring[s].fill);
        pending[row] := false;
        wrote := true;
      elsif op3.pendingSeen then
        abort := true;
      else
        if pending[row] then
          error "lookup reached compare on a row with a probe outstanding";
        endif;
        if used = SLOTS then
          error "lookup committed with no free tracker slot";
        endif;
        s := slotAt(used);
        ring[s].line := queue[0].line;
        ring[s].bucket := queue[0].bucket;
        used := used + 1;
        if old.valid & old.tag = tagOf(op3.bucket) then
          assert sameImage(old.image, queue[0].expect) "lookup hit saw other than the sequential bucket";
          fresh := old;
          fresh.dirty := true;
          fresh.image := inserted(old.image, queue[0].line);
          candidates(s, old.image);
          wrote := true;
        else
          pending[row] := true;
          ring[s].state := Probe;
          ring[s].expect := queue[0].expect;
        endif;
        popQueue();
      endif;
    endif;

    -- pipeline registers
    op3 := op2;
    if !isundefined(op3.install) & !op3.install then
      op3.pendingSeen := before[rowOf(op3.bucket)];
    endif;
    op2 := op1;
    if !isundefined(op2.install) then
      op2.data := read;
    endif;
    if abort then
      if !isundefined(op3.install) & !op3.install then
        undefine op3;
      endif;
      if !isundefined(op2.install) & !op2.install then
        undefine op2;
      endif;
    endif;
    if wrote then
      last.row := row;
      last.data := fresh;
      writing := true;
    endif;

    -- select on every other cycle, a fill first, else the next queued lookup
    undefine op1;
    if phase & !hold & !abort then
      haveFill := !isundefined(ring[pick].state) & ring[pick].state = Filled;
      n := inFlight();
      if haveFill then
        ring[pick].state := Installing;
        op1.install := true;
        op1.slot := pick;
        op1.bucket := ring[pick].bucket;
      elsif lookupReady() then
        op1.install := false;
        op1.bucket := queue[n].bucket;
      endif;
    endif;
    hold := abort;
    phase := !phase;
  endrule;
endruleset;

-- candidate lines and lanes

ruleset s: Slot; l: Lane do
  rule "candidate line to a lane"
    !isundefined(ring[s].state) & ring[s].state = Waiting & isundefined(lanes[l]) & bytesIn(ring[s].line)
  ==>
  begin
    assert inWindow(ring[s].line) "lane starts without the anchor's bytes in the window";
    ring[s].state := Comparing;
    lanes[l] := s;
  endrule;
endruleset;

ruleset l: Lane; match: boolean do
  rule "lane result"
    !isundefined(lanes[l])
  ==>
  var s: Slot;
  begin
    s := lanes[l];
    assert inWindow(ring[s].line) "anchor's bytes left the window during a compare";
    ring[s].left := ring[s].left - 1;
    if match | ring[s].left = 0 then
      ring[s].state := Done;
      undefine ring[s].left;
    else
      ring[s].state := Waiting;
    endif;
    undefine lanes[l];
  endrule;
endruleset;

-- retirement from the head of the ring

rule "retire"
  used > 0 & ring[head].state = Done
==>
begin
  if !isundefined(retired) then
    assert ring[head].line > retired "anchors retired out of order";
  endif;
  retired := ring[head].line;
  undefine ring[head];
  head := (head + 1) % SLOTS;
  used := used - 1;
endrule;

rule "all work done"
  written = LINES & !unretired() & !writing
==>
begin
endrule;

liveness "every line is taken and every anchor retires"
  written = LINES & !unretired();

cover "compare takes the last written row"
  !isundefined(op3.install) & !isundefined(last.row) & last.row = rowOf(op3.bucket) &
  !isundefined(op3.data.valid) & op3.data != last.data;

cover "lookup aborted behind a miss to its row"
  !isundefined(op3.install) & !op3.install & op3.pendingSeen;

cover "fill evicts a dirty row"
  !isundefined(op3.install) & op3.install & !isundefined(op3.data.valid) & op3.data.valid & op3.data.dirty;

cover "younger probe fills first"
  exists s: Slot do exists t: Slot do
    !isundefined(ring[s].state) & !isundefined(ring[t].state) &
    ring[s].state = Probe & ring[t].state = Filled & (s + SLOTS - head) % SLOTS < (t + SLOTS - head) % SLOTS
  end end;

cover "input stopped by the oldest anchor"
  written < LINES & unretired() & written = oldestLine() + WINDOW;

cover "candidate read waits for the anchor's bytes"
  exists s: Slot do !isundefined(ring[s].state) & ring[s].state = Waiting & !bytesIn(ring[s].line) end;

cover "every tracker slot in use"
  used = SLOTS;

cover "both lanes busy"
  forall l: Lane do !isundefined(lanes[l]) end;
