const
  ENGINES: 3;
  STREAMS: 2;
  PACKETS: 3;
  ROWS: 2;

-- an undefined field is idle
type
  Engine: scalarset(ENGINES);
  Stream: scalarset(STREAMS);
  Count: 0..PACKETS;
  Row: 0..ROWS - 1;
  Rows: 0..ROWS;
  Bucket: enum { BucketX, BucketY };

  -- row 0 is the history, row 1 the slice row of buckets X and Y
  Image: record
    history: Count;
    tag: Bucket;
    value: Count;
    dirty: boolean;
  end;

  Entry: record
    stream: Stream;
    packet: Count;
  end;

  EngineState: record
    mode: enum { Empty, Run, Moving };
    stream: Stream;
    image: Image;
    probe: boolean;
    probeBucket: Bucket;
    probePacket: Count;
    release: boolean;
    saveStream: Stream;
    loadStream: Stream;
    loadClaimed: boolean;
    restore: array [Row] of boolean;
  end;

  StreamState: record
    state: enum { Free, Loading, Resident, Saving };
    engine: Engine;
    saved: boolean;
    rowsSent: Rows;
    offered: Count;
    waiting: boolean;
    nextOut: Count;
    inserts: Count;
    ghost: Image;
  end;

var
  engines: array [Engine] of EngineState;
  streams: array [Stream] of StreamState;
  port: array [Engine] of Entry;
  ordering: array [Engine] of Entry;
  saveWrite: array [Stream] of array [Row] of Image;
  writeBack: array [Stream] of array [Bucket] of Count;
  saveArea: array [Stream] of Image;
  bucketX: array [Stream] of Count;

function tagIs(image: Image; b: Bucket): boolean;
begin
  return !isundefined(image.tag) & image.tag = b;
end;

-- the two rows of an image as they go over the memory port
function rowOf(image: Image; r: Row): Image;
var part: Image;
begin
  undefine part;
  if r = 0 then
    part.history := image.history;
  else
    part.dirty := image.dirty;
    if !isundefined(image.tag) then
      part.tag := image.tag;
      if image.tag = BucketX then
        part.value := image.value;
      endif;
    endif;
  endif;
  return part;
end;

function sameRow(a: Image; b: Image; r: Row): boolean;
begin
  if r = 0 then
    return !isundefined(a.history) & !isundefined(b.history) & a.history = b.history;
  endif;
  if isundefined(a.dirty) | isundefined(b.dirty) | a.dirty != b.dirty then
    return false;
  endif;
  if isundefined(a.tag) | isundefined(b.tag) then
    return isundefined(a.tag) & isundefined(b.tag);
  endif;
  if a.tag != b.tag then
    return false;
  endif;
  return a.tag = BucketY | a.value = b.value;
end;

procedure putRow(var image: Image; data: Image; r: Row);
begin
  if r = 0 then
    image.history := data.history;
  else
    image.dirty := data.dirty;
    undefine image.tag;
    undefine image.value;
    if !isundefined(data.tag) then
      image.tag := data.tag;
      if data.tag = BucketX then
        image.value := data.value;
      endif;
    endif;
  endif;
end;

-- lookup and insert on a row that holds the bucket
procedure insert(e: Engine; b: Bucket);
var s: Stream;
begin
  s := engines[e].stream;
  if b = BucketX then
    assert engines[e].image.value = streams[s].inserts "bucket X lost an insert or read stale data";
    engines[e].image.value := engines[e].image.value + 1;
    streams[s].inserts := streams[s].inserts + 1;
  endif;
  engines[e].image.dirty := true;
end;

-- a save beat is in flight while either of its row's fields is defined
function saveOwed(s: Stream; r: Row): boolean;
begin
  return !isundefined(saveWrite[s][r].history) | !isundefined(saveWrite[s][r].dirty);
end;

function restoreDone(e: Engine): boolean;
begin
  return forall r: Row do !isundefined(engines[e].restore[r]) end;
end;

-- a restore or clear of row r must wait until the engine's own save has read row r
function rowFree(e: Engine; r: Row): boolean;
begin
  return isundefined(engines[e].saveStream) | streams[engines[e].saveStream].rowsSent > r;
end;

startstate "reset"
begin
  undefine engines;
  undefine streams;
  undefine port;
  undefine ordering;
  undefine saveWrite;
  undefine writeBack;
  undefine saveArea;
  for e: Engine do
    engines[e].mode := Empty;
    engines[e].release := false;
  endfor;
  for s: Stream do
    streams[s].state := Free;
    streams[s].saved := false;
    streams[s].offered := 0;
    streams[s].waiting := false;
    streams[s].nextOut := 0;
    streams[s].inserts := 0;
    saveArea[s].history := 0;
    saveArea[s].dirty := false;
    bucketX[s] := 0;
  endfor;
end;

-- input streams

ruleset s: Stream; e: Engine do
  rule "packet offered"
    streams[s].offered < PACKETS & !streams[s].waiting & isundefined(port[e].stream)
  ==>
  begin
    port[e].stream := s;
    port[e].packet := streams[s].offered;
    streams[s].offered := streams[s].offered + 1;
    streams[s].waiting := true;
  endrule;
endruleset;

-- engine

ruleset e: Engine; b: Bucket do
  rule "packet taken"
    engines[e].mode = Run & !isundefined(port[e].stream) & port[e].stream = engines[e].stream &
    isundefined(engines[e].probe) & isundefined(ordering[e].stream)
  ==>
  var s: Stream;
      packet: Count;
  begin
    s := port[e].stream;
    packet := port[e].packet;
    assert engines[e].image.history = packet "engine holds a stale context";
    engines[e].image.history := packet + 1;
    streams[s].waiting := false;
    undefine port[e];

    if tagIs(engines[e].image, b) then
      insert(e, b);
      ordering[e].stream := s;
      ordering[e].packet := packet;
    else
      engines[e].probe := true;
      engines[e].probeBucket := b;
      engines[e].probePacket := packet;
    endif;
  endrule;
endruleset;

-- the scheduler holds a probe while a write-back of its bucket has no
-- response, and the memory performs the probe when the scheduler lets it go
ruleset e: Engine do
  rule "probe and fill"
    !isundefined(engines[e].probe) &
    isundefined(writeBack[engines[e].stream][engines[e].probeBucket])
  ==>
  var s: Stream;
      b: Bucket;
      old: Image;
  begin
    s := engines[e].stream;
    b := engines[e].probeBucket;
    old := engines[e].image;
    if !isundefined(old.tag) & old.tag != b & old.dirty then
      if !isundefined(writeBack[s][old.tag]) then
        error "second write-back of one bucket before the first has its response";
      endif;
      -- bucket Y carries no data, so its write-back holds a dummy count
      writeBack[s][old.tag] := 0;
      if old.tag = BucketX then
        writeBack[s][old.tag] := old.value;
      endif;
    endif;

    engines[e].image.tag := b;
    engines[e].image.dirty := false;
    undefine engines[e].image.value;
    if b = BucketX then
      engines[e].image.value := bucketX[s];
    endif;
    insert(e, b);
    ordering[e].stream := s;
    ordering[e].packet := engines[e].probePacket;
    undefine engines[e].probe;
    undefine engines[e].probeBucket;
    undefine engines[e].probePacket;
  endrule;
endruleset;

-- records

ruleset e: Engine do
  rule "record out"
    !isundefined(ordering[e].stream)
  ==>
  var s: Stream;
  begin
    s := ordering[e].stream;
    assert ordering[e].packet = streams[s].nextOut "records of a stream left out of order";
    streams[s].nextOut := streams[s].nextOut + 1;
    undefine ordering[e];
  endrule;
endruleset;

-- switch requests

ruleset e: Engine do
  rule "switch from a resident stream"
    engines[e].mode = Run &
    (engines[e].release | (!isundefined(port[e].stream) & port[e].stream != engines[e].stream)) &
    isundefined(engines[e].probe) & isundefined(ordering[e].stream)
  ==>
  var s: Stream;
  begin
    s := engines[e].stream;
    if streams[s].state != Resident | streams[s].engine != e then
      error "engine saves a stream that the top does not count as resident there";
    endif;
    streams[s].state := Saving;
    streams[s].rowsSent := 0;
    streams[s].ghost := engines[e].image;

    engines[e].mode := Moving;
    engines[e].saveStream := s;
    undefine engines[e].stream;
    engines[e].release := false;
    if !isundefined(port[e].stream) & port[e].stream != s then
      engines[e].loadStream := port[e].stream;
      engines[e].loadClaimed := false;
    endif;
  endrule;

  rule "switch from empty"
    engines[e].mode = Empty & !isundefined(port[e].stream)
  ==>
  begin
    engines[e].mode := Moving;
    engines[e].loadStream := port[e].stream;
    engines[e].loadClaimed := false;
  endrule;
endruleset;

-- context mover: save job, never waits for the restore

ruleset e: Engine do
  rule "save beat"
    engines[e].mode = Moving & !isundefined(engines[e].saveStream) &
    streams[engines[e].saveStream].rowsSent < ROWS
  ==>
  var s: Stream;
      r: Row;
  begin
    s := engines[e].saveStream;
    r := streams[s].rowsSent;
    saveWrite[s][r] := rowOf(engines[e].image, r);
    streams[s].rowsSent := r + 1;
  endrule;
endruleset;

-- context mover: restore job, waits without holding the mover

ruleset e: Engine do
  rule "restore claims a free stream"
    engines[e].mode = Moving & !isundefined(engines[e].loadStream) & !engines[e].loadClaimed &
    streams[engines[e].loadStream].state = Free
  ==>
  var t: Stream;
  begin
    t := engines[e].loadStream;
    streams[t].state := Loading;
    streams[t].engine := e;
    engines[e].loadClaimed := true;
  endrule;

  rule "release sent"
    engines[e].mode = Moving & !isundefined(engines[e].loadStream) & !engines[e].loadClaimed &
    streams[engines[e].loadStream].state = Resident &
    !engines[streams[engines[e].loadStream].engine].release
  ==>
  begin
    engines[streams[engines[e].loadStream].engine].release := true;
  endrule;

  rule "first use clear"
    engines[e].mode = Moving & !isundefined(engines[e].loadStream) & engines[e].loadClaimed &
    !streams[engines[e].loadStream].saved & isundefined(engines[e].restore[0]) &
    rowFree(e, ROWS - 1)
  ==>
  begin
    engines[e].image.history := 0;
    engines[e].image.dirty := false;
    undefine engines[e].image.tag;
    undefine engines[e].image.value;
    for r: Row do
      engines[e].restore[r] := true;
    endfor;
  endrule;

  rule "switch done"
    engines[e].mode = Moving &
    ((!isundefined(engines[e].loadStream) & engines[e].loadClaimed & restoreDone(e)) |
     (isundefined(engines[e].loadStream) & rowFree(e, ROWS - 1)))
  ==>
  var t: Stream;
  begin
    if isundefined(engines[e].loadStream) then
      engines[e].mode := Empty;
      undefine engines[e].image;
    else
      t := engines[e].loadStream;
      engines[e].mode := Run;
      engines[e].stream := t;
      streams[t].state := Resident;
      undefine streams[t].ghost;
    endif;
    undefine engines[e].loadStream;
    undefine engines[e].loadClaimed;
    undefine engines[e].restore;
  endrule;
endruleset;

ruleset e: Engine; r: Row do
  rule "restore read"
    engines[e].mode = Moving & !isundefined(engines[e].loadStream) & engines[e].loadClaimed &
    streams[engines[e].loadStream].saved & isundefined(engines[e].restore[r]) & rowFree(e, r)
  ==>
  var t: Stream;
      data: Image;
  begin
    t := engines[e].loadStream;
    data := rowOf(saveArea[t], r);
    assert sameRow(data, rowOf(streams[t].ghost, r), r) "restore read data other than the last save of the stream";
    putRow(engines[e].image, data, r);
    engines[e].restore[r] := true;
  endrule;
endruleset;

-- memory: any write may be performed before or after any read of its address

-- a write's response is taken when the memory performs it, the earliest it
-- can come, so only what waits for the response sees a difference
ruleset s: Stream; r: Row do
  rule "save write performed and acknowledged"
    saveOwed(s, r)
  ==>
  begin
    if streams[s].state != Saving then
      error "save response for a stream that is not being saved";
    endif;
    putRow(saveArea[s], saveWrite[s][r], r);
    undefine saveWrite[s][r];
    if streams[s].rowsSent = ROWS & forall q: Row do !saveOwed(s, q) end then
      streams[s].state := Free;
      streams[s].saved := true;
      undefine streams[s].engine;
      undefine streams[s].rowsSent;
      for e: Engine do
        if !isundefined(engines[e].saveStream) & engines[e].saveStream = s then
          undefine engines[e].saveStream;
        endif;
      endfor;
    endif;
  endrule;
endruleset;

ruleset s: Stream; b: Bucket do
  rule "write-back performed and acknowledged"
    !isundefined(writeBack[s][b])
  ==>
  begin
    if b = BucketX then
      bucketX[s] := writeBack[s][b];
    endif;
    undefine writeBack[s][b];
  endrule;
endruleset;

rule "all work done"
  forall s: Stream do
    streams[s].nextOut = PACKETS &
    forall r: Row do !saveOwed(s, r) end &
    forall b: Bucket do isundefined(writeBack[s][b]) end
  end
==>
begin
endrule;

invariant "a stream is resident in at most one engine"
  forall s: Stream do
    forall e: Engine do
      forall f: Engine do
        (e != f & engines[e].mode = Run & engines[f].mode = Run) ->
          (engines[e].stream != s | engines[f].stream != s)
      end
    end
  end;

invariant "the top and the engines agree on residency"
  forall e: Engine do
    engines[e].mode = Run ->
      (streams[engines[e].stream].state = Resident & streams[engines[e].stream].engine = e)
  end;

liveness "every packet is taken and every record leaves"
  forall s: Stream do streams[s].nextOut = PACKETS end;

cover "two engines swap streams"
  exists e: Engine do exists f: Engine do
    e != f & engines[e].mode = Moving & engines[f].mode = Moving &
    !isundefined(engines[e].loadStream) & !isundefined(engines[f].loadStream) &
    !isundefined(engines[e].saveStream) & !isundefined(engines[f].saveStream) &
    engines[e].loadStream = engines[f].saveStream & engines[f].loadStream = engines[e].saveStream
  end end;

cover "a stream moves on while the other leaves a third engine"
  exists e: Engine do exists f: Engine do exists g: Engine do
    e != f & f != g & g != e &
    !isundefined(engines[e].loadStream) & streams[engines[e].loadStream].state = Saving &
    streams[engines[e].loadStream].engine = f &
    !isundefined(engines[f].loadStream) & streams[engines[f].loadStream].state = Saving &
    streams[engines[f].loadStream].engine = g
  end end end;

cover "release reaches an idle engine"
  exists f: Engine do
    engines[f].mode = Run & engines[f].release & isundefined(port[f].stream) &
    isundefined(engines[f].probe) & isundefined(ordering[f].stream)
  end;

cover "probe held behind a write-back of its bucket"
  exists e: Engine do
    !isundefined(engines[e].probe) & !isundefined(writeBack[engines[e].stream][engines[e].probeBucket])
  end;

cover "restore of the first row overlaps the save of the second"
  exists e: Engine do
    engines[e].mode = Moving & !isundefined(engines[e].saveStream) &
    streams[engines[e].saveStream].rowsSent = 1 & !isundefined(engines[e].restore[0])
  end;

cover "a switch waits for the old engine's records"
  exists e: Engine do exists f: Engine do
    e != f & !isundefined(engines[e].loadStream) & !isundefined(ordering[f].stream) &
    ordering[f].stream = engines[e].loadStream & engines[f].mode = Run
  end end;
