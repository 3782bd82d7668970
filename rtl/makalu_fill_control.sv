// Fill register, line tracking on the fill port, the fill's way and the eviction register. A
// beat is taken whenever the fill register is empty, and the scheduler frees the register as it
// merges the beat into the set buffer. An M victim leaves the buffer in two eviction beats
// before the fill's first beat merges over it.
module makalu_fill_control #(
  parameter int WAYS = 4
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic            init_done,

  // fill port
  input  logic            fill_valid,
  output logic            fill_ready,
  input  logic [39:8]     fill_addr,
  input  logic [1:0]      fill_state,
  input  logic            fill_last,
  input  logic [255:0]    fill_data,

  // eviction port
  output logic            evict_valid,
  input  logic            evict_ready,
  output logic [39:8]     evict_addr,
  output logic            evict_last,
  output logic [255:0]    evict_data,

  // fill register
  output logic            fill_full,
  output logic [25:0]     line_tag,
  output logic [5:0]      line_set,
  output logic [1:0]      line_state,
  output logic [255:0]    beat_data,
  input  logic            fill_release,

  // victim
  input  logic            victim_take,
  input  logic [WAYS-1:0] victim_way,
  input  logic [25:0]     victim_tag,
  output logic [WAYS-1:0] fill_way,
  output logic [1:0]      fill_way_index,

  // eviction beats from the set buffer
  input  logic            evict_start,
  input  logic [5:0]      buffer_set,
  output logic            evict_beat,
  input  logic [255:0]    evict_beat_data,
  output logic            evict_done
);

  // line tracking
  logic ready;
  logic take;
  logic line_open;
  logic line_start;
  logic line_end;
  logic beat_store;
  logic full_next;

  assign fill_ready = ready & rst_n;
  assign take = fill_valid & fill_ready;
  assign line_start = take & ~line_open & ~fill_last;
  assign line_end = take & line_open;
  assign beat_store = line_start | line_end;
  assign full_next = beat_store | (fill_full & ~fill_release);

  // A last beat with no line open is the tail of a line cut by rst_n, and it is dropped.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_open <= 1'b0;
      fill_full <= 1'b0;
      ready <= 1'b0;
    end else begin
      if (line_start) begin
        line_open <= 1'b1;
      end else if (line_end) begin
        line_open <= 1'b0;
      end

      fill_full <= full_next;
      ready <= init_done & ~full_next;
    end
  end

  // fill register, address and state from the first beat
  logic beat_clk;

  makalu_clock_gate beat_gate (
    .clk         (clk),
    .enable      (beat_store),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_data <= fill_data;
  end

  always_ff @(posedge clk) begin
    if (line_start) begin
      line_tag <= fill_addr[39:14];
      line_set <= fill_addr[13:8];
      line_state <= fill_state;
    end
  end

  // fill way and eviction address
  logic [25:0] victim_line_tag;

  always_ff @(posedge clk) begin
    if (victim_take) begin
      fill_way <= victim_way;
      victim_line_tag <= victim_tag;
    end
  end

  always_comb begin
    fill_way_index = '0;
    for (int w = 0; w < WAYS; w++) begin
      fill_way_index = fill_way_index | ({2{fill_way[w]}} & 2'(w));
    end
  end

  // eviction register, beat 1 is read from the buffer while beat 0 waits on the port
  logic beat_taken;
  logic evict_load;
  logic evict_clk;

  assign beat_taken = evict_valid & evict_ready;
  assign evict_load = evict_start | (beat_taken & ~evict_last);
  assign evict_beat = evict_valid;
  assign evict_done = beat_taken & evict_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      evict_valid <= 1'b0;
      evict_last <= 1'b0;
      evict_addr <= '0;
    end else begin
      if (evict_start) begin
        evict_valid <= 1'b1;
        evict_last <= 1'b0;
        evict_addr <= {victim_line_tag, buffer_set};
      end else if (beat_taken) begin
        evict_valid <= ~evict_last;
        evict_last <= 1'b1;
      end
    end
  end

  makalu_clock_gate evict_gate (
    .clk         (clk),
    .enable      (evict_load),
    .test_enable (scan_en),
    .gated_clk   (evict_clk)
  );

  always_ff @(posedge evict_clk) begin
    evict_data <= evict_beat_data;
  end

endmodule
