module async_fifo #(
  parameter int DEPTH = 16,
  localparam int PW = $clog2(2 * DEPTH)
) (
  input  logic          write_clk,
  input  logic          write_reset_n,
  input  logic          scan_en,
  input  logic          write_valid,
  input  logic [1:0]    write_kind,
  input  logic [63:0]   write_data,
  output logic          write_clear,
  output logic [PW-1:0] freed_words,
  output logic          pad_due,

  input  logic          read_clk,
  input  logic          read_reset_n,
  output logic          read_valid,
  output logic [1:0]    read_kind,
  output logic [63:0]   read_data,
  input  logic          read_pop
);

  // pointers run over the middle 2 x DEPTH codes of a reflected gray code
  localparam int OFFSET = ((1 << PW) - 2 * DEPTH) / 2;
  localparam logic [PW-1:0] FIRST = PW'(OFFSET);
  localparam logic [PW-1:0] LAST = PW'(OFFSET + 2 * DEPTH - 1);
  localparam logic [PW-1:0] FIRST_GRAY = FIRST ^ (FIRST >> 1);
  localparam logic [PW-1:0] SPAN = PW'(2 * DEPTH);

  localparam logic [1:0] KIND_PAD = 2'd2;

  function automatic logic [PW-1:0] advance(input logic [PW-1:0] value);
    return (value == LAST) ? FIRST : value + 1'b1;
  endfunction

  // the first pointer value is sent as all zeros, so the crossing registers reset to zero
  function automatic logic [PW-1:0] code_of(input logic [PW-1:0] value);
    return value ^ (value >> 1) ^ FIRST_GRAY;
  endfunction

  function automatic logic [PW-1:0] value_of(input logic [PW-1:0] code);
    logic [PW-1:0] gray;
    logic [PW-1:0] value;
    gray = code ^ FIRST_GRAY;
    value[PW-1] = gray[PW-1];
    for (int i = PW - 2; i >= 0; i--) begin
      value[i] = value[i+1] ^ gray[i];
    end
    return value;
  endfunction

  logic [PW-1:0] write_count;
  logic [DEPTH-1:0] write_select;
  logic [PW-1:0] write_code;
  logic write_request;
  logic write_release;
  logic write_ack;
  logic write_code_cleared;
  logic [PW-1:0] read_code_seen;
  logic read_request_seen;
  logic read_ack_seen;

  logic [PW-1:0] read_count;
  logic [DEPTH-1:0] read_select;
  logic [PW-1:0] read_code;
  logic [PW-1:0] read_code_next;
  logic read_request;
  logic read_release;
  logic read_clear;
  logic read_ack;
  logic read_code_cleared;
  logic [PW-1:0] write_code_seen;
  logic write_request_seen;
  logic write_ack_seen;

  logic [65:0] entry_word [DEPTH];

  // crossings into the write side
  tce_sync #(.WIDTH(PW)) u_read_code_sync (
    .clk(write_clk),
    .clear_n(write_reset_n),
    .d(read_code),
    .q(read_code_seen)
  );

  tce_sync u_read_request_sync (
    .clk(write_clk),
    .clear_n(write_reset_n),
    .d(read_request),
    .q(read_request_seen)
  );

  tce_sync u_read_ack_sync (
    .clk(write_clk),
    .clear_n(write_reset_n),
    .d(read_ack),
    .q(read_ack_seen)
  );

  // write side handshake
  logic read_side_holds;
  logic write_request_next;
  logic write_release_next;

  assign read_side_holds = read_ack_seen | read_request_seen;
  assign write_request_next = write_request & ~(read_ack_seen & write_code_cleared);
  assign write_release_next = (write_request & read_ack_seen & write_code_cleared) | (write_release & read_ack_seen);

  always_ff @(posedge write_clk or negedge write_reset_n) begin
    if (!write_reset_n) begin
      write_request <= 1'b1;
      write_release <= 1'b0;
      write_clear <= 1'b1;
      write_ack <= 1'b0;
      write_code_cleared <= 1'b0;
    end else begin
      write_request <= write_request_next;
      write_release <= write_release_next;
      write_clear <= write_request_next | write_release_next | read_request_seen;
      write_ack <= read_request_seen & write_clear & write_code_cleared;
      write_code_cleared <= write_clear & (write_code_cleared | read_side_holds);
    end
  end

  // write pointer
  logic write_enable;

  assign write_enable = write_valid & ~write_clear;

  always_ff @(posedge write_clk or negedge write_reset_n) begin
    if (!write_reset_n) begin
      write_count <= FIRST;
      write_select <= DEPTH'(1);
    end else if (write_clear) begin
      write_count <= FIRST;
      write_select <= DEPTH'(1);
    end else if (write_enable) begin
      write_count <= advance(write_count);
      write_select <= {write_select[DEPTH-2:0], write_select[DEPTH-1]};
    end
  end

  // The code that crosses is cleared only once the read side holds, so the
  // read side never samples the multi-bit step back to zero. It has no reset
  // of its own, and write_code_cleared tells when it is known to be zero.
  always_ff @(posedge write_clk) begin
    if (write_clear) begin
      if (read_side_holds) begin
        write_code <= '0;
      end
    end else if (write_enable) begin
      write_code <= code_of(advance(write_count));
    end
  end

  // The entry gates stay closed in reset. Entries are never cleared, and the
  // read side can still pop them until it sees the write side's request.
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic entry_clock;
    logic [65:0] stored;

    tce_clock_gate u_entry_gate (
      .clk(write_clk),
      .enable(write_enable & write_select[i]),
      .scan_en(scan_en),
      .gclk(entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      stored <= {write_kind, write_data};
    end

    assign entry_word[i] = stored;
  end

  // entries freed by the read side
  logic [PW-1:0] read_value_seen;
  logic [PW-1:0] read_value_last;
  logic [PW:0] freed_difference;

  assign read_value_seen = value_of(read_code_seen);
  assign freed_difference = {1'b0, read_value_seen} - {1'b0, read_value_last};

  always_ff @(posedge write_clk) begin
    if (write_clear) begin
      read_value_last <= FIRST;
      freed_words <= '0;
    end else begin
      read_value_last <= read_value_seen;
      if (freed_difference[PW]) begin
        freed_words <= freed_difference[PW-1:0] + SPAN;
      end else begin
        freed_words <= freed_difference[PW-1:0];
      end
    end
  end

  // pad word rule
  logic occupied;
  logic [4:0] idle_cycles;
  logic last_pad;

  always_ff @(posedge write_clk or negedge write_reset_n) begin
    if (!write_reset_n) begin
      occupied <= 1'b0;
    end else begin
      occupied <= ~write_clear & (write_code != read_code_seen);
    end
  end

  always_ff @(posedge write_clk) begin
    if (write_clear) begin
      idle_cycles <= '0;
      last_pad <= 1'b0;
    end else if (write_enable) begin
      idle_cycles <= '0;
      last_pad <= (write_kind == KIND_PAD);
    end else if (!idle_cycles[4]) begin
      idle_cycles <= idle_cycles + 1'b1;
    end
  end

  assign pad_due = idle_cycles[4] & occupied & ~last_pad;

  // crossings into the read side
  tce_sync #(.WIDTH(PW)) u_write_code_sync (
    .clk(read_clk),
    .clear_n(read_reset_n),
    .d(write_code),
    .q(write_code_seen)
  );

  tce_sync u_write_request_sync (
    .clk(read_clk),
    .clear_n(read_reset_n),
    .d(write_request),
    .q(write_request_seen)
  );

  tce_sync u_write_ack_sync (
    .clk(read_clk),
    .clear_n(read_reset_n),
    .d(write_ack),
    .q(write_ack_seen)
  );

  // read side handshake
  logic write_side_holds;
  logic read_request_next;
  logic read_release_next;
  logic read_clear_next;

  assign write_side_holds = write_ack_seen | write_request_seen;
  assign read_request_next = read_request & ~(write_ack_seen & read_code_cleared);
  assign read_release_next = (read_request & write_ack_seen & read_code_cleared) | (read_release & write_ack_seen);
  assign read_clear_next = read_request_next | read_release_next | write_request_seen;

  always_ff @(posedge read_clk or negedge read_reset_n) begin
    if (!read_reset_n) begin
      read_request <= 1'b1;
      read_release <= 1'b0;
      read_clear <= 1'b1;
      read_ack <= 1'b0;
      read_code_cleared <= 1'b0;
    end else begin
      read_request <= read_request_next;
      read_release <= read_release_next;
      read_clear <= read_clear_next;
      read_ack <= write_request_seen & read_clear & read_code_cleared & ~read_valid;
      read_code_cleared <= read_clear & (read_code_cleared | write_side_holds);
    end
  end

  // empty flag: one entry of margin for the register stage between the compare and the load
  logic empty;
  logic load;

  always_ff @(posedge read_clk or negedge read_reset_n) begin
    if (!read_reset_n) begin
      empty <= 1'b1;
    end else begin
      empty <= read_clear | (write_code_seen == read_code) | (write_code_seen == read_code_next);
    end
  end

  assign load = ~empty & ~read_clear & (~read_valid | read_pop);

  // read pointer
  always_ff @(posedge read_clk or negedge read_reset_n) begin
    if (!read_reset_n) begin
      read_count <= FIRST;
      read_select <= DEPTH'(1);
      read_code_next <= code_of(advance(FIRST));
    end else if (read_clear) begin
      read_count <= FIRST;
      read_select <= DEPTH'(1);
      read_code_next <= code_of(advance(FIRST));
    end else if (load) begin
      read_count <= advance(read_count);
      read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
      read_code_next <= code_of(advance(advance(read_count)));
    end
  end

  always_ff @(posedge read_clk) begin
    if (read_clear) begin
      if (write_side_holds) begin
        read_code <= '0;
      end
    end else if (load) begin
      read_code <= read_code_next;
    end
  end

  // head register
  logic [65:0] selected;
  logic head_clock;

  always_comb begin
    selected = '0;
    for (int i = 0; i < DEPTH; i++) begin
      selected = selected | (entry_word[i] & {66{read_select[i]}});
    end
  end

  always_ff @(posedge read_clk or negedge read_reset_n) begin
    if (!read_reset_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= ~read_clear_next & (load | (read_valid & ~read_pop));
    end
  end

  tce_clock_gate u_head_gate (
    .clk(read_clk),
    .enable(load | ~read_reset_n),
    .scan_en(scan_en),
    .gclk(head_clock)
  );

  always_ff @(posedge head_clock) begin
    if (!read_reset_n) begin
      read_kind <= '0;
    end else begin
      read_kind <= selected[65:64];
    end
    read_data <= selected[63:0];
  end

endmodule
