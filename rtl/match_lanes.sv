module match_lanes (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [7:0]       idle_close,
  input  logic             compare_valid,
  input  logic [1:0]       compare_kind,
  input  logic [1:0]       compare_source,
  input  logic [63:0]      compare_word,
  input  logic [1:0]       compare_role,
  input  logic [2:0]       compare_id,
  input  logic             compare_last,
  input  logic [3:0]       compare_use,
  input  logic [3:0][10:0] compare_distance,
  input  logic [3:0][63:0] lane_data,
  output logic             match_valid,
  output logic [1:0]       match_source,
  output logic [10:0]      match_distance,
  output logic [7:0]       match_length,
  output logic [1:0]       second_kind,
  output logic [1:0]       literal_source,
  output logic [63:0]      literal_word,
  output logic             close_valid,
  output logic [2:0]       close_id,
  output logic             returned_credit,
  output logic             idle_token
);

  localparam logic [1:0] KIND_DATA = 2'd0;
  localparam logic [1:0] KIND_RESTART = 2'd3;
  localparam logic [1:0] ROLE_OPEN = 2'd1;
  localparam logic [1:0] ROLE_CONTINUE = 2'd2;
  localparam logic [1:0] SECOND_NONE = 2'd0;
  localparam logic [1:0] SECOND_LITERAL = 2'd1;
  localparam logic [1:0] SECOND_RESTART = 2'd2;

  logic              open;
  logic [2:0]        open_id;
  logic [1:0]        open_source;
  logic [3:0]        live;
  logic [7:0]        length;
  logic [3:0][10:0]  distance;
  logic [7:0]        idle_count;
  logic [3:0]        equal;
  logic              is_data;
  logic              is_restart;
  logic              is_open;
  logic              belongs;
  logic [3:0]        hit_continue;
  logic [3:0]        hit_open;
  logic              extend;
  logic              finish;
  logic              start;
  logic              start_short;
  logic              close_old;
  logic              close_idle;
  logic              literal;
  logic              token;
  logic [3:0]        lowest_live;
  logic [3:0]        lowest_continue;
  logic [3:0]        lowest_open;
  logic [10:0]       distance_live;
  logic [10:0]       distance_continue;
  logic [10:0]       distance_open;

  // four compares, each a balanced xor and and-tree
  for (genvar lane = 0; lane < 4; lane++) begin : g_compare
    assign equal[lane] = (lane_data[lane] == compare_word);
  end

  assign is_data = compare_valid & (compare_kind == KIND_DATA);
  assign is_restart = compare_valid & (compare_kind == KIND_RESTART);
  assign is_open = is_data & (compare_role == ROLE_OPEN);
  assign belongs = is_data & (compare_role == ROLE_CONTINUE) & open & (compare_id == open_id);
  assign hit_continue = live & equal;
  assign hit_open = compare_use & equal;

  // continue-or-end
  assign extend = belongs & |hit_continue & !compare_last;
  assign finish = belongs & |hit_continue & compare_last;
  assign start = is_open & |hit_open & !compare_last;
  assign start_short = is_open & |hit_open & compare_last & !open;
  assign close_old = open & compare_valid & !(belongs & |hit_continue);
  assign close_idle = open & !compare_valid & (({1'b0, idle_count} + 9'd1) >= {1'b0, idle_close});
  assign literal = is_data & !(extend | finish | start | start_short);
  assign token = close_old | close_idle | finish | start_short;

  // lowest live lane gives the distance
  assign lowest_live = live & ~(live << 1) & ~(live << 2) & ~(live << 3);
  assign lowest_continue = hit_continue & ~(hit_continue << 1) & ~(hit_continue << 2) & ~(hit_continue << 3);
  assign lowest_open = hit_open & ~(hit_open << 1) & ~(hit_open << 2) & ~(hit_open << 3);

  always_comb begin
    distance_live = 11'd0;
    distance_continue = 11'd0;
    distance_open = 11'd0;
    for (int lane = 0; lane < 4; lane++) begin
      distance_live = distance_live | ({11{lowest_live[lane]}} & distance[lane]);
      distance_continue = distance_continue | ({11{lowest_continue[lane]}} & distance[lane]);
      distance_open = distance_open | ({11{lowest_open[lane]}} & compare_distance[lane]);
    end
  end

  // match state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open <= 1'b0;
      idle_count <= 8'd0;
    end else if (extend) begin
      idle_count <= 8'd0;
    end else if (start) begin
      open <= 1'b1;
      idle_count <= 8'd0;
    end else if (compare_valid || close_idle) begin
      open <= 1'b0;
    end else if (open) begin
      idle_count <= idle_count + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (extend) begin
      live <= hit_continue;
      length <= length + 8'd1;
    end else if (start) begin
      live <= hit_open;
      length <= 8'd1;
      open_id <= compare_id;
      open_source <= compare_source;
      distance <= compare_distance;
    end
  end

  // tokens registered
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      match_valid <= 1'b0;
      second_kind <= SECOND_NONE;
      close_valid <= 1'b0;
      returned_credit <= 1'b0;
      idle_token <= 1'b0;
    end else begin
      match_valid <= token;
      second_kind <= literal ? SECOND_LITERAL : (is_restart ? SECOND_RESTART : SECOND_NONE);
      close_valid <= (compare_valid & !(extend | start)) | close_idle;
      returned_credit <= compare_valid & !(token | literal | is_restart);
      idle_token <= close_idle;
    end
  end

  always_ff @(posedge clk) begin
    match_source <= start_short ? compare_source : open_source;
    match_distance <= start_short ? distance_open : (finish ? distance_continue : distance_live);
    match_length <= start_short ? 8'd1 : (finish ? length + 8'd1 : length);
    literal_source <= compare_source;
    literal_word <= compare_word;
    close_id <= compare_valid ? compare_id : open_id;
  end

endmodule
