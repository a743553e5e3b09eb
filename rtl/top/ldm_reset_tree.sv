module ldm_reset_tree #(
  parameter int UNITS = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             lite_sync_n,
  input  logic             quiesce_hold,

  output logic             core_sync_n,
  output logic             core_up,
  output logic             port_rst_n,
  output logic             port_early_rst_n,
  output logic             core_early_rst_n,
  output logic [3:0]       engine_rst_n,
  output logic [UNITS-1:0] unit_rst_n
);

  ldm_reset_sync u_core_sync (
    .clk(clk),
    .rst_n_in(rst_n),
    .rst_n_out(core_sync_n)
  );

  // the memory port is cleared only while both domains are in reset
  assign port_early_rst_n = core_sync_n || lite_sync_n;

  always_ff @(posedge clk) begin
    port_rst_n <= port_early_rst_n;
  end

  // core tree, two stages to every leaf so that engines and top units leave reset together
  logic root_n;

  assign core_up = core_sync_n && !quiesce_hold;
  assign core_early_rst_n = root_n;

  always_ff @(posedge clk) begin
    root_n <= core_up;
    engine_rst_n <= {4{root_n}};
    unit_rst_n <= {UNITS{root_n}};
  end

endmodule
