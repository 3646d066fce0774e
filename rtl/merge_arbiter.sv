module merge_arbiter (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             clear_done,
  input  logic             admit,
  input  logic [7:0]       source_priority,
  input  logic [7:0]       age_limit,
  input  logic [7:0]       burst_limit,
  input  logic [3:0]       head_valid,
  input  logic [3:0][1:0]  head_kind,
  input  logic [3:0][63:0] head_data,
  input  logic [3:0][7:0]  head_age,
  output logic [3:0]       grant,
  output logic             merge_valid,
  output logic [1:0]       merge_kind,
  output logic [1:0]       merge_source,
  output logic [63:0]      merge_word,
  output logic [6:0]       merge_index,
  output logic [3:0]       merge_mask
);

  localparam logic [1:0] KIND_CONFIG = 2'd1;
  localparam logic [1:0] KIND_RESTART = 2'd3;

  logic [3:0][6:0] head_index;
  logic [3:0][9:0] rank;
  logic [3:0]      eligible;
  logic [3:0]      aged;
  logic [3:0]      best;
  logic [3:0]      last_onehot;
  logic [3:0][3:0] beats;
  logic [1:0]      last_source;
  logic [7:0]      burst_count;
  logic            restart_pending;
  logic            config_bubble;
  logic            open_to_queues;
  logic            inject;
  logic            stay;
  logic [1:0]      grant_kind;
  logic [1:0]      grant_source;
  logic [63:0]     grant_word;
  logic [6:0]      grant_index;

  for (genvar i = 0; i < 4; i++) begin : g_head
    word_hash u_hash (
      .word  (head_data[i]),
      .index (head_index[i])
    );

    assign rank[i] = {source_priority[2*i +: 2], head_age[i]};
    assign aged[i] = head_valid[i] & (head_age[i] >= age_limit);
  end

  // the first word after the bucket clear is the restart of every source
  assign inject = restart_pending & clear_done & admit;
  assign open_to_queues = clear_done & admit & !config_bubble & !restart_pending;
  assign eligible = head_valid & {4{open_to_queues}};

  // class, then age, then lowest index
  always_comb begin
    beats = '0;
    for (int i = 0; i < 4; i++) begin
      for (int j = i + 1; j < 4; j++) begin
        beats[i][j] = !eligible[j] | (rank[i] >= rank[j]);
        beats[j][i] = !eligible[i] | (rank[i] < rank[j]);
      end
    end
    for (int i = 0; i < 4; i++) begin
      best[i] = eligible[i];
      for (int j = 0; j < 4; j++) begin
        if (j != i) begin
          best[i] = best[i] & beats[i][j];
        end
      end
    end
  end

  // burst on the last source unless another head has aged out
  assign last_onehot = 4'b0001 << last_source;
  assign stay = |(eligible & last_onehot) & (burst_count < burst_limit) & !(|(aged & ~last_onehot));
  assign grant = stay ? last_onehot : best;

  always_comb begin
    grant_kind = 2'd0;
    grant_source = 2'd0;
    grant_word = 64'd0;
    grant_index = 7'd0;
    for (int i = 0; i < 4; i++) begin
      grant_kind = grant_kind | ({2{grant[i]}} & head_kind[i]);
      grant_source = grant_source | ({2{grant[i]}} & 2'(i));
      grant_word = grant_word | ({64{grant[i]}} & head_data[i]);
      grant_index = grant_index | ({7{grant[i]}} & head_index[i]);
    end
  end

  // arbitration state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_source <= 2'd0;
      burst_count <= 8'd0;
      restart_pending <= 1'b1;
      config_bubble <= 1'b0;
    end else begin
      if (|grant) begin
        last_source <= grant_source;
        if (grant_source != last_source || burst_count == 8'd0) begin
          burst_count <= 8'd1;
        end else if (burst_count != 8'hff) begin
          burst_count <= burst_count + 8'd1;
        end
      end
      if (inject) begin
        restart_pending <= 1'b0;
      end
      // a grant after a configuration word waits one cycle for the new registers
      config_bubble <= |grant & (grant_kind == KIND_CONFIG);
    end
  end

  // merge register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      merge_valid <= 1'b0;
    end else begin
      merge_valid <= |grant | inject;
    end
  end

  always_ff @(posedge clk) begin
    merge_kind <= inject ? KIND_RESTART : grant_kind;
    merge_source <= grant_source;
    merge_word <= grant_word;
    merge_index <= grant_index;
    merge_mask <= inject ? 4'b1111 : grant;
  end

endmodule
