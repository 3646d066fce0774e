module tce_top (
  input  logic         clk_src0,
  input  logic         clk_src1,
  input  logic         clk_src2,
  input  logic         clk_src3,
  input  logic         rst_src0_n,
  input  logic         rst_src1_n,
  input  logic         rst_src2_n,
  input  logic         rst_src3_n,
  input  logic         trace0_valid,
  input  logic         trace1_valid,
  input  logic         trace2_valid,
  input  logic         trace3_valid,
  input  logic [127:0] trace0_data,
  input  logic [127:0] trace1_data,
  input  logic [127:0] trace2_data,
  input  logic [127:0] trace3_data,
  input  logic [3:0]   scan_in_src0,
  input  logic [3:0]   scan_in_src1,
  input  logic [3:0]   scan_in_src2,
  input  logic [3:0]   scan_in_src3,
  output logic [3:0]   scan_out_src0,
  output logic [3:0]   scan_out_src1,
  output logic [3:0]   scan_out_src2,
  output logic [3:0]   scan_out_src3,
  input  logic         clk_scan,
  input  logic         clk_core,
  input  logic         rst_core_n,
  output logic [127:0] axis_tdata,
  output logic         axis_tvalid,
  input  logic         axis_tready,
  input  logic         test_mode,
  input  logic         scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [7:0]   scan_in_core,
  // verilator lint_on UNUSEDSIGNAL
  output logic [7:0]   scan_out_core
);

  localparam logic [1:0] KIND_CONFIG = 2'd1;

  logic              core_clock;
  logic              core_reset_n;
  logic [3:0]        fifo_valid;
  logic [3:0][1:0]   fifo_kind;
  logic [3:0][63:0]  fifo_data;
  logic [3:0]        fifo_pop;
  logic [3:0]        head_valid;
  logic [3:0][1:0]   head_kind;
  logic [3:0][63:0]  head_data;
  logic [3:0][7:0]   head_age;
  logic [3:0]        grant;
  logic              clear_done;
  logic              admit;
  logic              compress_enable;
  logic [7:0]        source_priority;
  logic [7:0]        age_limit;
  logic [7:0]        burst_limit;
  logic [7:0]        max_match;
  logic [7:0]        idle_close;
  logic              merge_valid;
  logic [1:0]        merge_kind;
  logic [1:0]        merge_source;
  logic [63:0]       merge_word;
  logic [6:0]        merge_index;
  logic [3:0]        merge_mask;
  logic              read_valid;
  logic [6:0]        read_index;
  logic              word_valid;
  logic [1:0]        word_kind;
  logic [1:0]        word_source;
  logic [63:0]       word_data;
  logic [6:0]        word_index;
  logic [14:0]       word_position;
  logic              word_compress;
  logic [15:0]       word_tag_low;
  logic [3:0][63:0]  bucket_row;
  logic              write_enable;
  logic [6:0]        write_index;
  logic [3:0][63:0]  write_row;
  logic [7:0]        bank_enable;
  logic [7:0]        bank_write;
  logic [7:0][7:0]   bank_address;
  logic              access_valid;
  logic [1:0]        access_kind;
  logic [1:0]        access_source;
  logic [63:0]       access_word;
  logic [1:0]        access_role;
  logic [2:0]        access_id;
  logic              access_last;
  logic [3:0]        access_use;
  logic [3:0][10:0]  access_distance;
  logic [3:0][2:0]   access_bank;
  logic              compare_valid;
  logic [1:0]        compare_kind;
  logic [1:0]        compare_source;
  logic [63:0]       compare_word;
  logic [1:0]        compare_role;
  logic [2:0]        compare_id;
  logic              compare_last;
  logic [3:0]        compare_use;
  logic [3:0][10:0]  compare_distance;
  logic [3:0][63:0]  lane_data;
  logic              match_valid;
  logic [1:0]        match_source;
  logic [10:0]       match_distance;
  logic [7:0]        match_length;
  logic [1:0]        second_kind;
  logic [1:0]        literal_source;
  logic [63:0]       literal_word;
  logic              close_valid;
  logic [2:0]        close_id;
  logic              returned_credit;
  logic              idle_token;
  logic              beat_valid;
  logic [93:0]       beat;

  // core clock and reset
  tce_clock_mux u_core_clock_mux (
    .clk_func  (clk_core),
    .clk_scan  (clk_scan),
    .test_mode (test_mode),
    .clk_out   (core_clock)
  );

  tce_reset_sync u_core_reset_sync (
    .clk        (core_clock),
    .rst_n      (rst_core_n),
    .test_mode  (test_mode),
    .rst_sync_n (core_reset_n)
  );

  // top chains are stitched at scan insertion
  assign scan_out_core[3:0] = 4'd0;

  // source partitions
  tce_source u_source0 (
    .clk_src       (clk_src0),
    .rst_src_n     (rst_src0_n),
    .trace_valid   (trace0_valid),
    .trace_data    (trace0_data),
    .clk_scan      (clk_scan),
    .scan_in_src   (scan_in_src0),
    .scan_out_src  (scan_out_src0),
    .fifo_valid    (fifo_valid[0]),
    .fifo_kind     (fifo_kind[0]),
    .fifo_data     (fifo_data[0]),
    .fifo_pop      (fifo_pop[0]),
    .clk_core      (core_clock),
    .rst_core_n    (rst_core_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in_core  (scan_in_core[4]),
    .scan_out_core (scan_out_core[4])
  );

  tce_source u_source1 (
    .clk_src       (clk_src1),
    .rst_src_n     (rst_src1_n),
    .trace_valid   (trace1_valid),
    .trace_data    (trace1_data),
    .clk_scan      (clk_scan),
    .scan_in_src   (scan_in_src1),
    .scan_out_src  (scan_out_src1),
    .fifo_valid    (fifo_valid[1]),
    .fifo_kind     (fifo_kind[1]),
    .fifo_data     (fifo_data[1]),
    .fifo_pop      (fifo_pop[1]),
    .clk_core      (core_clock),
    .rst_core_n    (rst_core_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in_core  (scan_in_core[5]),
    .scan_out_core (scan_out_core[5])
  );

  tce_source u_source2 (
    .clk_src       (clk_src2),
    .rst_src_n     (rst_src2_n),
    .trace_valid   (trace2_valid),
    .trace_data    (trace2_data),
    .clk_scan      (clk_scan),
    .scan_in_src   (scan_in_src2),
    .scan_out_src  (scan_out_src2),
    .fifo_valid    (fifo_valid[2]),
    .fifo_kind     (fifo_kind[2]),
    .fifo_data     (fifo_data[2]),
    .fifo_pop      (fifo_pop[2]),
    .clk_core      (core_clock),
    .rst_core_n    (rst_core_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in_core  (scan_in_core[6]),
    .scan_out_core (scan_out_core[6])
  );

  tce_source u_source3 (
    .clk_src       (clk_src3),
    .rst_src_n     (rst_src3_n),
    .trace_valid   (trace3_valid),
    .trace_data    (trace3_data),
    .clk_scan      (clk_scan),
    .scan_in_src   (scan_in_src3),
    .scan_out_src  (scan_out_src3),
    .fifo_valid    (fifo_valid[3]),
    .fifo_kind     (fifo_kind[3]),
    .fifo_data     (fifo_data[3]),
    .fifo_pop      (fifo_pop[3]),
    .clk_core      (core_clock),
    .rst_core_n    (rst_core_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in_core  (scan_in_core[7]),
    .scan_out_core (scan_out_core[7])
  );

  // source queues, configuration words kept from source 0 only
  for (genvar source = 0; source < 4; source++) begin : g_queue
    source_queue #(
      .TAKE_CONFIG (source == 0)
    ) u_queue (
      .clk        (core_clock),
      .rst_n      (core_reset_n),
      .scan_en    (scan_en),
      .pop_enable (clear_done),
      .fifo_valid (fifo_valid[source]),
      .fifo_kind  (fifo_kind[source]),
      .fifo_data  (fifo_data[source]),
      .fifo_pop   (fifo_pop[source]),
      .head_valid (head_valid[source]),
      .head_kind  (head_kind[source]),
      .head_data  (head_data[source]),
      .head_age   (head_age[source]),
      .grant      (grant[source])
    );
  end

  merge_arbiter u_merge (
    .clk             (core_clock),
    .rst_n           (core_reset_n),
    .clear_done      (clear_done),
    .admit           (admit),
    .source_priority (source_priority),
    .age_limit       (age_limit),
    .burst_limit     (burst_limit),
    .head_valid      (head_valid),
    .head_kind       (head_kind),
    .head_data       (head_data),
    .head_age        (head_age),
    .grant           (grant),
    .merge_valid     (merge_valid),
    .merge_kind      (merge_kind),
    .merge_source    (merge_source),
    .merge_word      (merge_word),
    .merge_index     (merge_index),
    .merge_mask      (merge_mask)
  );

  top_config u_config (
    .clk             (core_clock),
    .rst_n           (core_reset_n),
    .write           (merge_valid & (merge_kind == KIND_CONFIG)),
    .address         (merge_word[15:12]),
    .value           (merge_word[39:32]),
    .compress_enable (compress_enable),
    .source_priority (source_priority),
    .age_limit       (age_limit),
    .burst_limit     (burst_limit),
    .max_match       (max_match),
    .idle_close      (idle_close)
  );

  bucket_table u_buckets (
    .clk             (core_clock),
    .rst_n           (core_reset_n),
    .scan_en         (scan_en),
    .merge_valid     (merge_valid),
    .merge_kind      (merge_kind),
    .merge_source    (merge_source),
    .merge_word      (merge_word),
    .merge_index     (merge_index),
    .merge_mask      (merge_mask),
    .compress_enable (compress_enable),
    .write_enable    (write_enable),
    .write_index     (write_index),
    .write_row       (write_row),
    .clear_done      (clear_done),
    .read_valid      (read_valid),
    .read_index      (read_index),
    .word_valid      (word_valid),
    .word_kind       (word_kind),
    .word_source     (word_source),
    .word_data       (word_data),
    .word_index      (word_index),
    .word_position   (word_position),
    .word_compress   (word_compress),
    .word_tag_low    (word_tag_low),
    .bucket_row      (bucket_row)
  );

  candidate_select u_candidates (
    .clk             (core_clock),
    .rst_n           (core_reset_n),
    .max_match       (max_match),
    .read_valid      (read_valid),
    .read_index      (read_index),
    .word_valid      (word_valid),
    .word_kind       (word_kind),
    .word_source     (word_source),
    .word_data       (word_data),
    .word_index      (word_index),
    .word_position   (word_position),
    .word_compress   (word_compress),
    .word_tag_low    (word_tag_low),
    .bucket_row      (bucket_row),
    .close_valid     (close_valid),
    .close_id        (close_id),
    .write_enable    (write_enable),
    .write_index     (write_index),
    .write_row       (write_row),
    .bank_enable     (bank_enable),
    .bank_write      (bank_write),
    .bank_address    (bank_address),
    .access_valid    (access_valid),
    .access_kind     (access_kind),
    .access_source   (access_source),
    .access_word     (access_word),
    .access_role     (access_role),
    .access_id       (access_id),
    .access_last     (access_last),
    .access_use      (access_use),
    .access_distance (access_distance),
    .access_bank     (access_bank)
  );

  history_banks u_history (
    .clk              (core_clock),
    .rst_n            (core_reset_n),
    .scan_en          (scan_en),
    .bank_enable      (bank_enable),
    .bank_write       (bank_write),
    .bank_address     (bank_address),
    .access_valid     (access_valid),
    .access_kind      (access_kind),
    .access_source    (access_source),
    .access_word      (access_word),
    .access_role      (access_role),
    .access_id        (access_id),
    .access_last      (access_last),
    .access_use       (access_use),
    .access_distance  (access_distance),
    .access_bank      (access_bank),
    .compare_valid    (compare_valid),
    .compare_kind     (compare_kind),
    .compare_source   (compare_source),
    .compare_word     (compare_word),
    .compare_role     (compare_role),
    .compare_id       (compare_id),
    .compare_last     (compare_last),
    .compare_use      (compare_use),
    .compare_distance (compare_distance),
    .lane_data        (lane_data)
  );

  match_lanes u_lanes (
    .clk              (core_clock),
    .rst_n            (core_reset_n),
    .idle_close       (idle_close),
    .compare_valid    (compare_valid),
    .compare_kind     (compare_kind),
    .compare_source   (compare_source),
    .compare_word     (compare_word),
    .compare_role     (compare_role),
    .compare_id       (compare_id),
    .compare_last     (compare_last),
    .compare_use      (compare_use),
    .compare_distance (compare_distance),
    .lane_data        (lane_data),
    .match_valid      (match_valid),
    .match_source     (match_source),
    .match_distance   (match_distance),
    .match_length     (match_length),
    .second_kind      (second_kind),
    .literal_source   (literal_source),
    .literal_word     (literal_word),
    .close_valid      (close_valid),
    .close_id         (close_id),
    .returned_credit  (returned_credit),
    .idle_token       (idle_token)
  );

  token_packer u_packer (
    .match_valid    (match_valid),
    .match_source   (match_source),
    .match_distance (match_distance),
    .match_length   (match_length),
    .second_kind    (second_kind),
    .literal_source (literal_source),
    .literal_word   (literal_word),
    .beat_valid     (beat_valid),
    .beat           (beat)
  );

  output_buffer u_output (
    .clk             (core_clock),
    .rst_n           (core_reset_n),
    .scan_en         (scan_en),
    .beat_valid      (beat_valid),
    .beat            (beat),
    .take_credit     (merge_valid & (merge_kind != KIND_CONFIG)),
    .returned_credit (returned_credit),
    .idle_token      (idle_token),
    .admit           (admit),
    .axis_tdata      (axis_tdata),
    .axis_tvalid     (axis_tvalid),
    .axis_tready     (axis_tready)
  );

endmodule
