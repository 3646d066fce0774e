module packet_formatter (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         clear,
  input  logic         scan_en,

  input  logic         command_valid,
  input  logic         command_restart,
  input  logic         command_recovery,
  input  logic [2:0]   command_type,
  input  logic [63:0]  command_value,
  input  logic [4:0]   command_reserved,
  input  logic [47:0]  last_context,

  output logic [63:0]  held_value,
  input  logic [2:0]   atom_length,
  input  logic [47:0]  atom_packet,
  input  logic [3:0]   address_length,
  input  logic [71:0]  address_packet,

  output logic         stream_valid,
  output logic         stream_fill,
  output logic [4:0]   stream_count,
  output logic [127:0] stream_bytes,
  output logic [4:0]   format_refund
);

  localparam logic [2:0] COMMAND_TARGET = 3'd2;
  localparam logic [2:0] COMMAND_WAYPOINT = 3'd3;
  localparam logic [2:0] COMMAND_CONTEXT = 3'd4;
  localparam logic [2:0] COMMAND_TIMESTAMP = 3'd5;
  localparam logic [2:0] COMMAND_PAD_FILL = 3'd6;

  // first stage: capture, timestamp difference in three 32-bit parts
  logic timestamp;
  logic [63:0] previous_time;
  logic time_full;

  logic first_valid;
  logic first_restart;
  logic first_recovery;
  logic [2:0] first_type;
  logic [4:0] first_reserved;
  logic first_full;
  logic [47:0] first_context;
  logic [32:0] low_difference;
  logic [32:0] high_difference;
  logic [32:0] high_difference_borrow;

  assign timestamp = command_valid & (command_type == COMMAND_TIMESTAMP);

  always_ff @(posedge clk) begin
    if (clear) begin
      first_valid <= 1'b0;
    end else begin
      first_valid <= command_valid;
    end
    first_restart <= command_restart;
    first_recovery <= command_recovery;
    first_type <= command_type;
    first_reserved <= command_reserved;
    first_full <= time_full;
  end

  always_ff @(posedge clk) begin
    if (clear | (command_valid & command_recovery)) begin
      time_full <= 1'b1;
    end else if (timestamp) begin
      time_full <= 1'b0;
    end
  end

  logic value_clock;
  logic context_clock;
  logic time_clock;

  tce_clock_gate u_value_gate (
    .clk(clk),
    .enable(command_valid | ~reset_n),
    .scan_en(scan_en),
    .gclk(value_clock)
  );

  always_ff @(posedge value_clock) begin
    held_value <= command_value;
  end

  tce_clock_gate u_context_gate (
    .clk(clk),
    .enable((command_valid & (command_restart | command_recovery | (command_type == COMMAND_CONTEXT))) | ~reset_n),
    .scan_en(scan_en),
    .gclk(context_clock)
  );

  always_ff @(posedge context_clock) begin
    first_context <= last_context;
  end

  tce_clock_gate u_time_gate (
    .clk(clk),
    .enable(timestamp | ~reset_n),
    .scan_en(scan_en),
    .gclk(time_clock)
  );

  always_ff @(posedge time_clock) begin
    previous_time <= command_value;
    low_difference <= {1'b0, command_value[31:0]} - {1'b0, previous_time[31:0]};
    high_difference <= {1'b0, command_value[63:32]} - {1'b0, previous_time[63:32]};
    high_difference_borrow <= {1'b0, command_value[63:32]} - {1'b0, previous_time[63:32]} - 33'd1;
  end

  // second stage: timestamp packet
  logic [32:0] high_part;
  logic [63:0] difference;
  logic time_whole;
  logic [3:0] time_bytes;
  logic [71:0] time_packet;

  assign high_part = low_difference[32] ? high_difference_borrow : high_difference;
  assign difference = {high_part[31:0], low_difference[31:0]};
  assign time_whole = first_full | high_part[32];

  always_comb begin
    time_bytes = 4'd1;
    for (int i = 1; i < 8; i++) begin
      if (|difference[8*i +: 8]) begin
        time_bytes = 4'(i + 1);
      end
    end
  end

  always_comb begin
    if (time_whole) begin
      time_packet = {held_value, 8'h68};
    end else begin
      time_packet[7:0] = {4'h5, time_bytes};
      for (int i = 0; i < 8; i++) begin
        time_packet[8*i+8 +: 8] = difference[8*i +: 8] & {8{4'(i) < time_bytes}};
      end
    end
  end

  logic second_valid;
  logic second_restart;
  logic second_recovery;
  logic [2:0] second_type;
  logic [4:0] second_reserved;
  logic [3:0] second_time_length;
  logic [71:0] second_time_packet;
  logic [47:0] second_context;
  logic [15:0] second_overflow;

  always_ff @(posedge clk) begin
    if (clear) begin
      second_valid <= 1'b0;
    end else begin
      second_valid <= first_valid;
    end
    second_restart <= first_restart;
    second_recovery <= first_recovery;
    second_type <= first_type;
    second_reserved <= first_reserved;
    second_time_length <= time_whole ? 4'd9 : time_bytes + 4'd1;
    second_time_packet <= time_packet;
    second_context <= first_context;
    second_overflow <= held_value[15:0];
  end

  // third stage: prefix, atom packet and record packet in order
  logic [79:0] prefix_packet;
  logic [3:0] prefix_length;
  logic [71:0] record_packet;
  logic [3:0] record_length;
  logic [127:0] atom_placed;
  logic [127:0] record_placed;
  logic [4:0] total;

  always_comb begin
    if (second_recovery) begin
      prefix_packet = {second_context, 8'h40, second_overflow, 8'h70};
      prefix_length = 4'd10;
    end else if (second_restart) begin
      prefix_packet = {24'd0, second_context, 8'h40};
      prefix_length = 4'd7;
    end else begin
      prefix_packet = '0;
      prefix_length = 4'd0;
    end
  end

  always_comb begin
    case (second_type)
      COMMAND_TARGET, COMMAND_WAYPOINT: begin
        record_packet = address_packet;
        record_length = address_length;
      end
      COMMAND_CONTEXT: begin
        record_packet = {16'd0, second_context, 8'h40};
        record_length = 4'd7;
      end
      COMMAND_TIMESTAMP: begin
        record_packet = second_time_packet;
        record_length = second_time_length;
      end
      default: begin
        record_packet = '0;
        record_length = 4'd0;
      end
    endcase
  end

  // nothing is open after a restart, so the record follows the prefix or the atom packet
  always_comb begin
    atom_placed = '0;
    record_placed = '0;
    if (second_restart) begin
      atom_placed[56 +: 48] = atom_packet;
      record_placed[56 +: 72] = record_packet;
    end else begin
      atom_placed[0 +: 48] = atom_packet;
      case (atom_length)
        3'd2: record_placed[16 +: 72] = record_packet;
        3'd3: record_placed[24 +: 72] = record_packet;
        default: record_placed[0 +: 72] = record_packet;
      endcase
    end
  end

  assign total = 5'(prefix_length) + 5'(atom_length) + 5'(record_length);

  logic stream_clock;

  always_ff @(posedge clk) begin
    if (clear) begin
      stream_valid <= 1'b0;
      stream_fill <= 1'b0;
      stream_count <= '0;
      format_refund <= '0;
    end else begin
      stream_valid <= second_valid;
      stream_fill <= second_valid & (second_type == COMMAND_PAD_FILL);
      stream_count <= second_valid ? total : 5'd0;
      if (second_valid & (second_type != COMMAND_PAD_FILL)) begin
        format_refund <= second_reserved - total;
      end else begin
        format_refund <= '0;
      end
    end
  end

  tce_clock_gate u_stream_gate (
    .clk(clk),
    .enable(second_valid | ~reset_n),
    .scan_en(scan_en),
    .gclk(stream_clock)
  );

  always_ff @(posedge stream_clock) begin
    stream_bytes <= {48'd0, prefix_packet} | atom_placed | record_placed;
  end

endmodule
