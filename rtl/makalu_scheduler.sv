// Access scheduler for P1. Whenever it is idle it serves, in this order, a waiting fill, the
// write-back that write grouping off demands, and the request in P1: a store to another set
// swaps the set buffer, a load to the buffered set is served from it, and any other load reads
// the arrays. Swaps, fills and tag initialization run as short sequences with at most one
// macro operation a cycle, loaded into the macro input registers a cycle before the macros run.
module makalu_scheduler #(
  parameter int WAYS = 4
) (
  input  logic            clk,
  input  logic            rst_n,

  // enables from the register block
  input  logic            write_grouping_enable,
  input  logic            load_bypass_enable,
  output logic            init_done,

  // request in P1
  input  logic            request_valid,
  input  logic            request_write,
  input  logic [5:0]      request_set,
  output logic            request_done,

  // buffer state and P1 compare
  input  logic            buffer_valid,
  input  logic [5:0]      buffer_set,
  input  logic            set_match,
  input  logic            dirty_now,
  input  logic [WAYS-1:0] writable_way,

  // P1 outcome
  output logic [WAYS-1:0] merge_way,
  output logic            store_response,
  output logic            store_miss,
  output logic            load_issue,
  output logic            load_from_buffer,

  // macro operation
  output logic            operation,
  output logic            operation_write,
  output logic [5:0]      operation_set,
  output logic            tag_clear,
  output logic            row_capture,

  // swap and write-back
  output logic            copy_capture,
  output logic            buffer_load,
  output logic [5:0]      swap_set,
  output logic            writeback,

  // fill
  input  logic            fill_full,
  input  logic [5:0]      fill_set,
  input  logic            pipeline_busy,
  input  logic            victim_modified,
  output logic            victim_take,
  output logic            evict_start,
  input  logic            evict_done,
  output logic            fill_merge,
  output logic            fill_beat,
  output logic            fill_release,
  output logic            fill_done
);

  typedef enum logic [3:0] {
    INIT,
    IDLE,
    SWAP_READ,
    SWAP_WAIT,
    SWAP_CAPTURE,
    SWAP_LOAD,
    FILL_DRAIN,
    FILL_EVICT,
    FILL_EVICT_WAIT,
    FILL_FIRST,
    FILL_LAST
  } state_t;

  state_t     state;
  state_t     state_next;
  logic [5:0] init_row;
  logic       fill_open;
  logic       request_first;
  logic       write_grouping;
  logic       load_bypass;

  // priority when idle
  logic idle;
  logic fill_first;
  logic writeback_first;
  logic request_turn;
  logic store_turn;
  logic load_turn;
  logic fill_at_buffer;
  logic grant;
  logic store_swap;
  logic swap_start;
  logic load_wait;
  logic load_array;

  assign idle = state == IDLE;
  assign fill_first = fill_full & ~(request_valid & request_first);
  assign writeback_first = ~write_grouping & dirty_now;
  assign request_turn = idle & ~fill_first & ~writeback_first & request_valid;
  assign store_turn = request_turn & request_write;
  assign load_turn = request_turn & ~request_write;
  assign fill_at_buffer = buffer_valid & (buffer_set == fill_set);
  assign grant = idle & fill_first;

  // store in P1
  assign merge_way = {WAYS{store_turn}} & writable_way;
  assign store_response = store_turn & set_match;
  assign store_miss = ~|writable_way;
  assign store_swap = store_turn & ~set_match;

  // load in P1
  assign load_from_buffer = load_turn & set_match & load_bypass;
  assign load_wait = load_turn & set_match & ~load_bypass & dirty_now;
  assign load_array = load_turn & ~(set_match & (load_bypass | dirty_now));
  assign load_issue = load_from_buffer | load_array;

  assign request_done = store_response | load_issue;

  // swaps and write-backs
  assign swap_start = store_swap | (grant & ~fill_at_buffer);
  assign writeback = (idle & ~fill_first & writeback_first) | load_wait | (swap_start & dirty_now);

  // macro operation, loaded into the input registers at the end of this cycle
  always_comb begin
    operation = 1'b0;
    operation_write = 1'b0;
    operation_set = request_set;
    tag_clear = 1'b0;

    if (state == INIT) begin
      operation = 1'b1;
      operation_write = 1'b1;
      operation_set = init_row;
      tag_clear = 1'b1;
    end else if (writeback) begin
      operation = 1'b1;
      operation_write = 1'b1;
      operation_set = buffer_set;
    end else if (swap_start) begin
      operation = 1'b1;
      operation_set = grant ? fill_set : request_set;
    end else if (state == SWAP_READ) begin
      operation = 1'b1;
      operation_set = swap_set;
    end else if (load_array) begin
      operation = 1'b1;
    end
  end

  // Only the cycle after a read has valid macro output, so the row read register captures then.
  logic read_issued;
  logic read_running;

  assign read_issued = operation & ~operation_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_running <= 1'b0;
      row_capture <= 1'b0;
    end else begin
      read_running <= read_issued;
      row_capture <= read_running;
    end
  end

  // sequence steps
  assign copy_capture = state == SWAP_CAPTURE;
  assign victim_take = (state == FILL_DRAIN) & ~pipeline_busy;
  assign evict_start = state == FILL_EVICT;
  assign fill_merge = (state == FILL_FIRST) | ((state == FILL_LAST) & fill_full);
  assign fill_beat = state == FILL_LAST;
  assign fill_release = fill_merge;
  assign fill_done = (state == FILL_LAST) & fill_full;

  // The buffer load reaches every byte of the set buffer, so it comes straight from a flop.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_load <= 1'b0;
    end else begin
      buffer_load <= copy_capture;
    end
  end

  always_comb begin
    state_next = state;
    case (state)
      INIT: begin
        if (init_row == 6'd63) begin
          state_next = IDLE;
        end
      end
      IDLE: begin
        if (swap_start && dirty_now) begin
          state_next = SWAP_READ;
        end else if (swap_start) begin
          state_next = SWAP_WAIT;
        end else if (grant) begin
          state_next = FILL_DRAIN;
        end
      end
      SWAP_READ: state_next = SWAP_WAIT;
      SWAP_WAIT: state_next = SWAP_CAPTURE;
      SWAP_CAPTURE: state_next = SWAP_LOAD;
      SWAP_LOAD: begin
        if (fill_open) begin
          state_next = FILL_DRAIN;
        end else begin
          state_next = IDLE;
        end
      end
      FILL_DRAIN: begin
        if (victim_take && victim_modified) begin
          state_next = FILL_EVICT;
        end else if (victim_take) begin
          state_next = FILL_FIRST;
        end
      end
      FILL_EVICT: state_next = FILL_EVICT_WAIT;
      FILL_EVICT_WAIT: begin
        if (evict_done) begin
          state_next = FILL_FIRST;
        end
      end
      FILL_FIRST: state_next = FILL_LAST;
      FILL_LAST: begin
        if (fill_full) begin
          state_next = IDLE;
        end
      end
      default: state_next = IDLE;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= INIT;
      init_row <= '0;
      init_done <= 1'b0;
      fill_open <= 1'b0;
      request_first <= 1'b0;
    end else begin
      state <= state_next;

      if (state == INIT) begin
        init_row <= init_row + 6'd1;
      end

      if (state == INIT && init_row == 6'd63) begin
        init_done <= 1'b1;
      end

      if (grant) begin
        fill_open <= 1'b1;
      end else if (fill_done) begin
        fill_open <= 1'b0;
      end

      if (request_done) begin
        request_first <= 1'b0;
      end else if (store_swap || load_wait) begin
        request_first <= 1'b1;
      end
    end
  end

  // target set of a swap
  always_ff @(posedge clk) begin
    if (swap_start) begin
      swap_set <= grant ? fill_set : request_set;
    end
  end

  // Enables are taken only between requests, never inside a swap or a fill.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_grouping <= 1'b1;
      load_bypass <= 1'b1;
    end else if (state == IDLE || state == INIT) begin
      write_grouping <= write_grouping_enable;
      load_bypass <= load_bypass_enable;
    end
  end

endmodule
