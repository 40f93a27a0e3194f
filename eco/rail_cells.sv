// Cells that the rail ECO adds to the released layout: the rail test and the changed next states.
module olkhon_rail_cells
  import olkhon_pkg::*;
(
  input  logic clk,

  // inverted outputs of released registers
  input  logic stream_valid_n,
  input  logic stream_first_n,
  input  logic [BANK_ADDR_W-1:0] stream_addr_n,
  input  logic [LANES-1:0][31:0] weight_n,
  input  logic tag_valid_n,
  input  logic tag_reread_n,
  input  logic [2:0] tag_layer_n,
  input  logic [LAYERS-1:0][GAIN_W-1:0] gain_n,
  input  logic [LAYERS-1:0][SCALE_W-1:0] scale_n,
  input  logic decide_n,
  input  logic best_valid_n,
  input  logic test_positive_n,
  input  logic [2:0] test_layer_n,
  input  logic op_active_n,
  input  logic [2:0] op_layer_n,
  input  logic [1:0] op_kind_n,
  input  logic [3:0] updates_done_n,
  input  logic any_over_n,
  input  logic last_resolve_n,
  input  logic slot_init_n,

  // released next states
  input  logic any_over_d,
  input  logic gain_write_valid_d,

  // new next states, and the inverted last_resolve that the decision reads
  output logic any_over_next,
  output logic test_pass_next,
  output logic gain_write_valid_next,
  output logic to_backoff_n
);

  logic rail_hit;
  logic test_select;
  logic backoff_write;
  logic to_backoff;
  logic backoff_go;
  logic hold;

  olkhon_rail u_rail (
    .clk(clk),
    .stream_valid(!stream_valid_n),
    .stream_first(!stream_first_n),
    .stream_addr(~stream_addr_n),
    .weight(~weight_n),
    .eval_valid(!tag_valid_n && tag_reread_n),
    .eval_layer(~tag_layer_n),
    .gain(~gain_n),
    .scale(~scale_n),
    .decide(!decide_n),
    .best_valid(!best_valid_n),
    .test_positive(!test_positive_n),
    .test_layer(~test_layer_n),
    .op_active(!op_active_n),
    .op_layer(~op_layer_n),
    .rail_hit(rail_hit),
    .test_select(test_select),
    .backoff_write(backoff_write)
  );

  // The decision reads last_resolve || !best_valid in place of last_resolve.
  assign to_backoff = !last_resolve_n || best_valid_n;
  assign to_backoff_n = !to_backoff;
  assign backoff_go = !decide_n && !any_over_n && ~updates_done_n == 4'd8 && to_backoff;

  // A back-off write of a layer that neither an over PA nor the rail asks for is dropped.
  assign hold = slot_init_n && !backoff_write && (backoff_go || (!op_active_n && ~op_kind_n != 2'd0));

  assign any_over_next = any_over_d || rail_hit;
  assign test_pass_next = test_select;
  assign gain_write_valid_next = gain_write_valid_d && !hold;

endmodule
