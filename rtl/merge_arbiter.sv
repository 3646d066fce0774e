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
  logic [3:0]      aged_valid;
  logic [3:0]      aged;
  logic [3:0]      aged_next;
  logic            any_aged;
  logic            limit_write;
  logic [7:0]      limit_next;
  logic [3:0]      pool;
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

    // aged heads rank by their wait first, so that none is passed over for ever
    assign rank[i] = any_aged ? {head_age[i], source_priority[2*i +: 2]} : {source_priority[2*i +: 2], head_age[i]};
  end

  // the first word after the bucket clear is the restart of every source
  assign inject = restart_pending & clear_done & admit;
  assign open_to_queues = clear_done & admit & !config_bubble & !restart_pending;

  // aged flags, one cycle ahead
  // an age_limit write held in the merge register reaches top_config only at the end of this
  // cycle, so its value is taken here for the flags of the next grant
  assign limit_write = config_bubble & (merge_word[15:12] == 4'd2);
  assign limit_next = limit_write ? merge_word[39:32] : age_limit;

  for (genvar i = 0; i < 4; i++) begin : g_aged
    assign aged_next[i] = head_valid[i] & !grant[i] & ({1'b0, head_age[i]} + 9'd1 >= {1'b0, limit_next});
  end

  // once a head has aged only aged heads compete
  assign aged_valid = aged & head_valid;
  assign any_aged = |aged_valid;
  assign pool = any_aged ? aged_valid : head_valid;

  // class then age, or age then class among aged heads, then lowest index
  always_comb begin
    beats = '0;
    for (int i = 0; i < 4; i++) begin
      for (int j = i + 1; j < 4; j++) begin
        beats[i][j] = !pool[j] | (rank[i] >= rank[j]);
        beats[j][i] = !pool[i] | (rank[i] < rank[j]);
      end
    end
    for (int i = 0; i < 4; i++) begin
      best[i] = pool[i];
      for (int j = 0; j < 4; j++) begin
        if (j != i) begin
          best[i] = best[i] & beats[i][j];
        end
      end
    end
  end

  // burst on the last source while no head has aged
  assign last_onehot = 4'b0001 << last_source;
  assign stay = |(head_valid & last_onehot) & (burst_count < burst_limit) & !any_aged;
  assign grant = {4{open_to_queues}} & (stay ? last_onehot : best);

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
      aged <= 4'd0;
    end else begin
      aged <= aged_next;
      if (|grant) begin
        last_source <= grant_source;
        if (any_aged || grant_source != last_source || burst_count == 8'd0) begin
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
