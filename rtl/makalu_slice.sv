// One eighth of the datapath: data macro s with its input registers, the row read register, and
// bytes 2s and 2s+1 of every chunk of every way of the set buffer. Store and fill bytes merge
// into the buffer through one clock gate per byte, and a swap loads the whole slice from the row
// read register. Loads take 16 bits from the row read register or from the buffer snapshot.
module makalu_slice #(
  parameter int WAYS = 4
) (
  input  logic                    clk,
  input  logic                    scan_en,

  // store compare and merge
  input  logic [1:0]              store_chunk,
  input  logic [1:0]              store_be,
  input  logic [15:0]             store_data,
  output logic [WAYS-1:0]         store_differs,
  input  logic [WAYS-1:0]         merge_way,

  // fill merge
  input  logic [WAYS-1:0]         fill_way,
  input  logic                    fill_beat,
  input  logic [31:0]             fill_data,

  // swap
  input  logic                    buffer_load,
  input  logic                    row_capture,

  // macro operation
  input  logic                    macro_load,
  input  logic                    macro_ce,
  input  logic                    macro_we,
  input  logic [5:0]              macro_addr,

  // load snapshot and select
  input  logic                    snap_capture,
  input  logic [$clog2(WAYS)-1:0] snap_way,
  input  logic [1:0]              snap_chunk,
  input  logic                    select_buffer,
  input  logic [1:0]              select_way,
  input  logic [1:0]              select_chunk,
  output logic [15:0]             load_part,

  // eviction read
  input  logic [1:0]              evict_way,
  input  logic                    evict_beat,
  output logic [31:0]             evict_part
);

  localparam int ROW_BITS = WAYS * 64;

  // way x chunk x byte, the macro word layout
  logic [WAYS-1:0][3:0][1:0][7:0] buffer;
  logic [WAYS-1:0][3:0][1:0][7:0] row_read;
  logic [WAYS-1:0][3:0][1:0][7:0] write_data;

  // macro input registers
  logic       ram_ce;
  logic       ram_we;
  logic [5:0] ram_addr;
  logic       write_clk;

  always_ff @(posedge clk) begin
    ram_ce <= macro_load & macro_ce;
  end

  always_ff @(posedge clk) begin
    if (macro_load) begin
      ram_we   <= macro_we;
      ram_addr <= macro_addr;
    end
  end

  makalu_clock_gate write_gate (
    .clk         (clk),
    .enable      (macro_load & macro_we),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_data <= buffer;
  end

  // data macro
  logic [255:0] ram_wdata;

  // columns 192 and up are left unread with three ways
  /* verilator lint_off UNUSEDSIGNAL */
  logic [255:0] ram_rdata;
  /* verilator lint_on UNUSEDSIGNAL */

  assign ram_wdata = 256'(write_data);

  makalu_data_ram ram (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (ram_ce),
    .we      (ram_we),
    .addr    (ram_addr),
    .wdata   (ram_wdata),
    .rdata   (ram_rdata)
  );

  // row read register
  logic row_clk;

  makalu_clock_gate row_gate (
    .clk         (clk),
    .enable      (row_capture),
    .test_enable (scan_en),
    .gated_clk   (row_clk)
  );

  always_ff @(posedge row_clk) begin
    row_read <= ram_rdata[ROW_BITS-1:0];
  end

  // set buffer, one clock gate per byte
  for (genvar w = 0; w < WAYS; w++) begin : way
    for (genvar c = 0; c < 4; c++) begin : chunk
      localparam bit FILL_BEAT = c >= 2;

      logic [1:0] store_select;
      logic       fill_merge;

      // store byte enables decoded ahead of the late merge_way
      assign store_select = store_be & {2{store_chunk == 2'(c)}};
      assign fill_merge = fill_way[w] & (fill_beat == FILL_BEAT);

      for (genvar b = 0; b < 2; b++) begin : lane
        logic       enable;
        logic       byte_clk;
        logic [7:0] byte_in;
        logic [7:0] byte_value;

        assign enable = (merge_way[w] & store_select[b]) | fill_merge | buffer_load;

        assign byte_in = buffer_load ? row_read[w][c][b]
                       : fill_merge ? fill_data[16 * (c % 2) + 8 * b +: 8]
                       : store_data[8 * b +: 8];

        makalu_clock_gate byte_gate (
          .clk         (clk),
          .enable      (enable),
          .test_enable (scan_en),
          .gated_clk   (byte_clk)
        );

        always_ff @(posedge byte_clk) begin
          byte_value <= byte_in;
        end

        assign buffer[w][c][b] = byte_value;
      end
    end
  end

  // silent-store detect, every way in parallel
  for (genvar w = 0; w < WAYS; w++) begin : compare
    logic [1:0][7:0] old_bytes;
    logic [1:0]      changed;

    assign old_bytes = buffer[w][store_chunk];

    for (genvar b = 0; b < 2; b++) begin : lane
      assign changed[b] = store_be[b] & (old_bytes[b] != store_data[8 * b +: 8]);
    end

    assign store_differs[w] = |changed;
  end

  // views padded to four ways
  logic [3:0][3:0][15:0] buffer_view;
  logic [3:0][3:0][15:0] row_view;

  for (genvar w = 0; w < 4; w++) begin : view
    if (w < WAYS) begin : used
      assign buffer_view[w] = buffer[w];
      assign row_view[w] = row_read[w];
    end else begin : absent
      assign buffer_view[w] = '0;
      assign row_view[w] = '0;
    end
  end

  // buffer snapshot for buffer-served loads
  logic [3:0][15:0] snap_row;
  logic [15:0]      snap_first;
  logic [15:0]      snap_second;

  assign snap_row = buffer_view[snap_way];

  always_ff @(posedge clk) begin
    if (snap_capture) begin
      snap_first <= snap_row[snap_chunk];
    end
  end

  always_ff @(posedge clk) begin
    snap_second <= snap_first;
  end

  // load select, chunk then way
  logic [3:0][15:0] row_chunk;
  logic [15:0]      row_selected;

  for (genvar w = 0; w < 4; w++) begin : select
    assign row_chunk[w] = row_view[w][select_chunk];
  end

  assign row_selected = row_chunk[select_way];
  assign load_part = select_buffer ? snap_second : row_selected;

  // eviction beat, chunk pairs 0 and 1 or 2 and 3
  logic [1:0][31:0] evict_row;

  assign evict_row = buffer_view[evict_way];
  assign evict_part = evict_row[evict_beat];

endmodule
