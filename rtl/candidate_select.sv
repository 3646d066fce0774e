module candidate_select (
  input  logic              clk,
  input  logic              rst_n,
  input  logic [7:0]        max_match,
  input  logic              read_valid,
  input  logic [6:0]        read_index,
  input  logic              word_valid,
  input  logic [1:0]        word_kind,
  input  logic [1:0]        word_source,
  input  logic [63:0]       word_data,
  input  logic [6:0]        word_index,
  input  logic [14:0]       word_position,
  input  logic              word_compress,
  input  logic [15:0]       word_tag_low,
  input  logic [3:0][63:0]  bucket_row,
  input  logic              close_valid,
  input  logic [2:0]        close_id,
  output logic              write_enable,
  output logic [6:0]        write_index,
  output logic [3:0][63:0]  write_row,
  output logic [7:0]        bank_enable,
  output logic [7:0]        bank_write,
  output logic [7:0][7:0]   bank_address,
  output logic              access_valid,
  output logic [1:0]        access_kind,
  output logic [1:0]        access_source,
  output logic [63:0]       access_word,
  output logic [1:0]        access_role,
  output logic [2:0]        access_id,
  output logic              access_last,
  output logic [3:0]        access_use,
  output logic [3:0][10:0]  access_distance,
  output logic [3:0][2:0]   access_bank
);

  localparam logic [1:0] KIND_DATA = 2'd0;
  localparam logic [1:0] ROLE_LITERAL = 2'd0;
  localparam logic [1:0] ROLE_OPEN = 2'd1;
  localparam logic [1:0] ROLE_CONTINUE = 2'd2;

  logic              word_is_data;
  logic              forward_newer;
  logic              forward_older;
  logic              written_valid;
  logic [6:0]        written_index;
  logic [3:0][63:0]  written_row;
  logic [3:0][63:0]  earlier_row;
  logic [3:0][63:0]  row;
  logic [47:0]       tag;
  logic [3:0]        block_before;
  logic [3:0][14:0]  candidate_position;
  logic [3:0]        low_above;
  logic [3:0]        in_range;
  logic [3:0]        candidate;
  logic [3:0]        keep;
  logic              choice_valid;
  logic [1:0]        choice_kind;
  logic [1:0]        choice_source;
  logic [63:0]       choice_word;
  logic [10:0]       choice_position;
  logic              choice_compress;
  logic [3:0]        choice_keep;
  logic [3:0][10:0]  choice_candidate;
  logic              choice_is_data;
  logic [2:0][7:0]   max_match_delay;
  logic              plan_open;
  logic [1:0]        plan_source;
  logic [2:0]        plan_id;
  logic [7:0]        plan_count;
  logic [3:0]        plan_use;
  logic [3:0][10:0]  plan_position;
  logic              plan_live;
  logic              continuing;
  logic              may_open;
  logic              opening;
  logic [3:0]        use_lanes;
  logic [3:0][10:0]  lane_position;
  logic              last;
  logic              last_continue;
  logic [7:0]        write_here;
  logic [7:0][3:0]   lane_here;
  logic [7:0]        enable_next;
  logic [7:0][7:0]   address_next;

  assign word_is_data = word_valid & (word_kind == KIND_DATA);
  assign tag = {word_data[63:32], word_tag_low};

  // forwarding of the two newer bucket writes, selected a cycle early
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      forward_newer <= 1'b0;
      forward_older <= 1'b0;
    end else begin
      forward_newer <= read_valid & word_is_data & (read_index == word_index);
      forward_older <= read_valid & written_valid & (read_index == written_index)
                     & !(word_is_data & (read_index == word_index));
    end
  end

  for (genvar way = 0; way < 4; way++) begin : g_forward
    assign row[way] = forward_newer ? written_row[way] : (forward_older ? earlier_row[way] : bucket_row[way]);
  end

  // bucket write-back, new entry in way 0
  assign write_enable = word_is_data;
  assign write_index = word_index;
  assign write_row[0] = {1'b1, word_position, tag};
  assign write_row[1] = row[0];
  assign write_row[2] = row[1];
  assign write_row[3] = row[2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      written_valid <= 1'b0;
    end else begin
      written_valid <= write_enable;
    end
  end

  always_ff @(posedge clk) begin
    written_index <= write_index;
    written_row <= write_row;
    earlier_row <= written_row;
  end

  // true when a is above b, as a balanced tree rather than a carry chain
  function automatic logic above(input logic [10:0] a, input logic [10:0] b);
    logic [15:0] greater;
    logic [15:0] equal;
    greater = {5'd0, a & ~b};
    equal = {5'h1f, ~(a ^ b)};
    for (int width = 1; width < 16; width = width * 2) begin
      for (int bit_index = 0; bit_index < 16; bit_index = bit_index + 2 * width) begin
        greater[bit_index] = greater[bit_index + width] | (equal[bit_index + width] & greater[bit_index]);
        equal[bit_index] = equal[bit_index + width] & equal[bit_index];
      end
    end
    return greater[0];
  endfunction

  // candidate checks
  // distance 1 to 2047: the same 2048-word block and not above p, or the block before and above p
  assign block_before = word_position[14:11] - 4'd1;

  for (genvar way = 0; way < 4; way++) begin : g_check
    assign candidate_position[way] = row[way][62:48];
    assign low_above[way] = above(candidate_position[way][10:0], word_position[10:0]);
    assign in_range[way] = ((candidate_position[way][14:11] == word_position[14:11]) & !low_above[way])
                         | ((candidate_position[way][14:11] == block_before) & low_above[way]);
    assign candidate[way] = row[way][63] & (row[way][47:0] == tag) & in_range[way]
                          & (candidate_position[way][2:0] != word_position[2:0]);
  end

  // lower way wins within a bank
  always_comb begin
    for (int way = 0; way < 4; way++) begin
      keep[way] = candidate[way];
      for (int lower = 0; lower < way; lower++) begin
        if (candidate[lower] && candidate_position[lower][2:0] == candidate_position[way][2:0]) begin
          keep[way] = 1'b0;
        end
      end
    end
  end

  // cycle 4 to 5
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      choice_valid <= 1'b0;
    end else begin
      choice_valid <= word_valid;
    end
  end

  always_ff @(posedge clk) begin
    choice_kind <= word_kind;
    choice_source <= word_source;
    choice_word <= word_data;
    choice_position <= word_position[10:0];
    choice_compress <= word_compress;
    choice_keep <= keep;
    for (int way = 0; way < 4; way++) begin
      choice_candidate[way] <= candidate_position[way][10:0];
    end
  end

  assign choice_is_data = choice_valid & (choice_kind == KIND_DATA);

  // max_match as it stood when this word was in cycle 2
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      max_match_delay <= {3{8'd255}};
    end else begin
      max_match_delay <= {max_match_delay[1:0], max_match};
    end
  end

  // open or continue
  assign plan_live = plan_open & !(close_valid & (close_id == plan_id));
  assign continuing = choice_is_data & choice_compress & plan_live & (choice_source == plan_source);
  assign may_open = choice_is_data & choice_compress & !continuing;
  assign opening = may_open & |choice_keep;
  assign use_lanes = continuing ? plan_use : (choice_keep & {4{may_open}});
  assign last_continue = ({1'b0, plan_count} + 9'd1) >= {1'b0, max_match_delay[2]};
  assign last = continuing ? last_continue : (max_match_delay[2] == 8'd1);

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    assign lane_position[lane] = continuing ? plan_position[lane] : choice_candidate[lane];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      plan_open <= 1'b0;
      plan_id <= 3'd0;
    end else if (continuing) begin
      plan_open <= !last;
    end else if (opening) begin
      plan_open <= !last;
      plan_id <= plan_id + 3'd1;
    end else if (choice_valid) begin
      plan_open <= 1'b0;
    end else begin
      plan_open <= plan_live;
    end
  end

  always_ff @(posedge clk) begin
    if (continuing) begin
      plan_count <= plan_count + 8'd1;
    end else if (opening) begin
      plan_count <= 8'd1;
      plan_source <= choice_source;
      plan_use <= choice_keep;
    end
    if (continuing || opening) begin
      for (int lane = 0; lane < 4; lane++) begin
        plan_position[lane] <= lane_position[lane] + 11'd1;
      end
    end
  end

  // bank requests, the write has the bank to itself
  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      write_here[bank] = choice_is_data & (choice_position[2:0] == 3'(bank));
      address_next[bank] = 8'd0;
      for (int lane = 0; lane < 4; lane++) begin
        lane_here[bank][lane] = use_lanes[lane] & (lane_position[lane][2:0] == 3'(bank));
        address_next[bank] = address_next[bank] | ({8{lane_here[bank][lane]}} & lane_position[lane][10:3]);
      end
      enable_next[bank] = write_here[bank] | |lane_here[bank];
      if (write_here[bank]) begin
        address_next[bank] = choice_position[10:3];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_enable <= 8'd0;
      bank_write <= 8'd0;
      access_valid <= 1'b0;
    end else begin
      bank_enable <= enable_next;
      bank_write <= write_here;
      access_valid <= choice_valid;
    end
  end

  always_ff @(posedge clk) begin
    bank_address <= address_next;
    access_kind <= choice_kind;
    access_source <= choice_source;
    access_word <= choice_word;
    access_role <= continuing ? ROLE_CONTINUE : (opening ? ROLE_OPEN : ROLE_LITERAL);
    access_id <= opening ? plan_id + 3'd1 : plan_id;
    access_last <= last;
    access_use <= use_lanes;
    for (int lane = 0; lane < 4; lane++) begin
      access_distance[lane] <= choice_position - choice_candidate[lane];
      access_bank[lane] <= lane_position[lane][2:0];
    end
  end

endmodule
