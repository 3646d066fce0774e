module bucket_table (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             merge_valid,
  input  logic [1:0]       merge_kind,
  input  logic [1:0]       merge_source,
  input  logic [63:0]      merge_word,
  input  logic [6:0]       merge_index,
  input  logic [3:0]       merge_mask,
  input  logic             compress_enable,
  input  logic             write_enable,
  input  logic [6:0]       write_index,
  input  logic [3:0][63:0] write_row,
  output logic             clear_done,
  output logic             read_valid,
  output logic [6:0]       read_index,
  output logic             word_valid,
  output logic [1:0]       word_kind,
  output logic [1:0]       word_source,
  output logic [63:0]      word_data,
  output logic [6:0]       word_index,
  output logic [14:0]      word_position,
  output logic             word_compress,
  output logic [15:0]      word_tag_low,
  output logic [3:0][63:0] bucket_row
);

  localparam logic [1:0] KIND_DATA = 2'd0;
  localparam logic [1:0] KIND_CONFIG = 2'd1;
  localparam logic [1:0] KIND_RESTART = 2'd3;

  logic            clearing;
  logic [14:0]     position;
  logic [6:0]      clear_row;
  logic            ram_read;
  logic            ram_write;
  logic [6:0]      ram_write_address;
  logic            ram_clock;
  logic [3:0][63:0] ram_read_data;
  logic [3:0][63:0] ram_write_data;
  logic            stage3_valid;
  logic [1:0]      stage3_kind;
  logic [1:0]      stage3_source;
  logic [63:0]     stage3_word;
  logic [6:0]      stage3_index;
  logic [14:0]     stage3_position;
  logic            stage3_compress;

  // bucket clear after reset, one row a cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clearing <= 1'b1;
      clear_row <= 7'd0;
    end else if (clearing) begin
      clear_row <= clear_row + 7'd1;
      if (clear_row == 7'd127) begin
        clearing <= 1'b0;
      end
    end
  end

  assign clear_done = !clearing;

  // ram ports
  assign ram_read = merge_valid & (merge_kind == KIND_DATA);
  assign ram_write = clearing | write_enable;
  assign ram_write_address = clearing ? clear_row : write_index;

  tce_clock_gate u_ram_gate (
    .clk     (clk),
    .enable  (ram_read | ram_write | !rst_n),
    .scan_en (scan_en),
    .gclk    (ram_clock)
  );

  for (genvar way = 0; way < 4; way++) begin : g_way
    assign ram_write_data[way] = write_row[way] & {64{!clearing}};

    tce_bucket_ram u_ram (
      .clk           (ram_clock),
      .read_enable   (ram_read),
      .read_address  (merge_index),
      .read_data     (ram_read_data[way]),
      .write_enable  (ram_write),
      .write_address (ram_write_address),
      .write_data    (ram_write_data[way])
    );
  end

  // cycle 2 to 3, configuration words stop here
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage3_valid <= 1'b0;
      position <= 15'd0;
    end else begin
      stage3_valid <= merge_valid & (merge_kind != KIND_CONFIG);
      if (ram_read) begin
        position <= position + 15'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    stage3_kind <= merge_kind;
    stage3_source <= merge_source;
    stage3_word <= (merge_kind == KIND_RESTART) ? {60'd0, merge_mask} : merge_word;
    stage3_index <= merge_index;
    stage3_position <= position;
    stage3_compress <= compress_enable;
  end

  assign read_valid = stage3_valid & (stage3_kind == KIND_DATA);
  assign read_index = stage3_index;

  // cycle 3 to 4, ram data registered at once
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= stage3_valid;
    end
  end

  always_ff @(posedge clk) begin
    word_kind <= stage3_kind;
    word_source <= stage3_source;
    word_data <= stage3_word;
    word_index <= stage3_index;
    word_position <= stage3_position;
    word_compress <= stage3_compress;
    word_tag_low <= stage3_word[31:16] ^ stage3_word[15:0];
    bucket_row <= ram_read_data;
  end

endmodule
