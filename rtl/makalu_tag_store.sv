// Tag copy of the buffered set, the buffer's set, valid and dirty flags, the tag macros' input
// registers and the pseudo-LRU bits. The copy takes every state change at once and goes back to
// the tag macros only when the buffer is written back, so the macros see writes at write-back
// and initialization alone. Victim choice for a fill is made here from the copy and the
// pseudo-LRU bits of the buffered set.
module makalu_tag_store #(
  parameter int WAYS = 4
) (
  input  logic                  clk,
  input  logic                  rst_n,

  // request compare in P1
  input  logic [5:0]            request_set,
  input  logic [25:0]           request_tag,
  output logic                  set_match,
  output logic [WAYS-1:0]       readable_way,
  output logic [WAYS-1:0]       writable_way,

  // buffer state
  output logic                  buffer_valid,
  output logic [5:0]            buffer_set,
  output logic                  dirty_now,

  // store in P2 that changed a byte
  input  logic [WAYS-1:0]       changed_way,

  // tag macro operation
  input  logic                  operation,
  input  logic                  operation_write,
  input  logic                  tag_clear,
  input  logic [5:0]            operation_set,
  output logic                  tag_ce,
  output logic                  tag_we,
  output logic [5:0]            tag_addr,
  output logic [WAYS-1:0][27:0] tag_wdata,
  input  logic [WAYS-1:0][27:0] tag_rdata,

  // swap and write-back
  input  logic                  copy_capture,
  input  logic                  buffer_load,
  input  logic [5:0]            swap_set,
  input  logic                  dirty_clear,

  // array load compare in P3
  input  logic [25:0]           read_tag,
  output logic [WAYS-1:0]       read_hit_way,

  // fill
  input  logic [25:0]           fill_tag,
  input  logic [1:0]            fill_state,
  input  logic                  victim_take,
  output logic [WAYS-1:0]       victim_way,
  output logic                  victim_modified,
  output logic [25:0]           victim_tag,
  output logic                  fill_keep,
  input  logic                  fill_done,
  input  logic [WAYS-1:0]       fill_way,

  // pseudo-LRU touch
  input  logic                  touch,
  input  logic [5:0]            touch_set,
  input  logic [1:0]            touch_way
);

  localparam logic [1:0] INVALID = 2'b00;
  localparam logic [1:0] MODIFIED = 2'b11;

  logic [WAYS-1:0][25:0] copy_tag;
  logic [WAYS-1:0][1:0]  copy_state;
  logic                  dirty;
  logic                  keep_line;

  // P1 compare against the copy
  assign set_match = buffer_valid & (buffer_set == request_set);

  for (genvar w = 0; w < WAYS; w++) begin : request_compare
    logic tag_equal;

    assign tag_equal = copy_tag[w] == request_tag;
    assign readable_way[w] = set_match & tag_equal & (copy_state[w] != INVALID);
    assign writable_way[w] = set_match & tag_equal & copy_state[w][1];
  end

  // A store in P2 has merged already, so its change counts as dirty one cycle early.
  assign dirty_now = dirty | (|changed_way);

  // tag copy
  for (genvar w = 0; w < WAYS; w++) begin : copy
    always_ff @(posedge clk) begin
      if (copy_capture) begin
        copy_tag[w] <= tag_rdata[w][25:0];
        copy_state[w] <= tag_rdata[w][27:26];
      end else if (fill_done && fill_way[w] && !fill_keep) begin
        copy_tag[w] <= fill_tag;
        copy_state[w] <= fill_state;
      end else if (victim_take && victim_way[w] && !keep_line) begin
        copy_state[w] <= INVALID;
      end else if (changed_way[w]) begin
        copy_state[w] <= MODIFIED;
      end
    end
  end

  // A write-back clears dirty even when the store in P2 changed a byte in the same cycle,
  // because that store merged a cycle earlier and its bytes are in the row being written.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_valid <= 1'b0;
      buffer_set <= '0;
      dirty <= 1'b0;
    end else begin
      if (buffer_load) begin
        buffer_valid <= 1'b1;
        buffer_set <= swap_set;
      end

      if (buffer_load || dirty_clear) begin
        dirty <= 1'b0;
      end else if ((fill_done && !fill_keep) || (|changed_way)) begin
        dirty <= 1'b1;
      end
    end
  end

  // tag macro input registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_ce <= 1'b0;
    end else begin
      tag_ce <= operation;
    end
  end

  always_ff @(posedge clk) begin
    if (operation) begin
      tag_we <= operation_write;
      tag_addr <= operation_set;
    end
  end

  // The written state includes the E to M change of a store still in P2.
  for (genvar w = 0; w < WAYS; w++) begin : write_data
    always_ff @(posedge clk) begin
      if (operation && operation_write) begin
        if (tag_clear) begin
          tag_wdata[w] <= '0;
        end else begin
          tag_wdata[w] <= {changed_way[w] ? MODIFIED : copy_state[w], copy_tag[w]};
        end
      end
    end
  end

  // P3 compare on the tag macros' output
  for (genvar w = 0; w < WAYS; w++) begin : read_compare
    assign read_hit_way[w] = (tag_rdata[w][25:0] == read_tag) & (tag_rdata[w][27:26] != INVALID);
  end

  // pseudo-LRU, bit 0 root, bit 1 ways 0 and 1, bit 2 ways 2 and 3
  logic [63:0][2:0] lru;

  for (genvar i = 0; i < 64; i++) begin : lru_set
    logic [2:0] touched;

    assign touched[0] = ~touch_way[1];
    assign touched[1] = touch_way[1] ? lru[i][1] : ~touch_way[0];
    assign touched[2] = touch_way[1] ? ~touch_way[0] : lru[i][2];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        lru[i] <= '0;
      end else if (touch && touch_set == 6'(i)) begin
        lru[i] <= touched;
      end
    end
  end

  logic [2:0] set_lru;
  logic [1:0] lru_index;

  assign set_lru = lru[buffer_set];

  // with three ways the right pair holds way 2 alone
  assign lru_index = set_lru[0] ? {1'b1, set_lru[2] & (WAYS == 4)} : {1'b0, set_lru[1]};

  // victim: the fill's own line, else the first invalid way, else pseudo-LRU
  logic [WAYS-1:0] same_line;
  logic [WAYS-1:0] empty_way;
  logic [WAYS-1:0] exclusive_way;
  logic [WAYS-1:0] first_empty;
  logic [WAYS-1:0] lru_way;
  logic            in_place;

  for (genvar w = 0; w < WAYS; w++) begin : victim_compare
    assign same_line[w] = (copy_tag[w] == fill_tag) & (copy_state[w] != INVALID);
    assign empty_way[w] = copy_state[w] == INVALID;
    assign exclusive_way[w] = copy_state[w][1];
    assign lru_way[w] = lru_index == 2'(w);
  end

  assign first_empty = empty_way & (~empty_way + WAYS'(1));
  assign in_place = |same_line;

  always_comb begin
    if (in_place) begin
      victim_way = same_line & (~same_line + WAYS'(1));
    end else if (|empty_way) begin
      victim_way = first_empty;
    end else begin
      victim_way = lru_way;
    end
  end

  logic victim_state_modified;

  always_comb begin
    victim_state_modified = 1'b0;
    victim_tag = '0;
    for (int w = 0; w < WAYS; w++) begin
      victim_state_modified = victim_state_modified | (victim_way[w] & (copy_state[w] == MODIFIED));
      victim_tag = victim_tag | ({26{victim_way[w]}} & copy_tag[w]);
    end
  end

  assign victim_modified = victim_state_modified & ~in_place;

  // A fill of a line held in E or M is dropped. Stores may have changed the line since the
  // L2 read its copy, so the bank keeps its own bytes and state.
  assign keep_line = in_place & (|(same_line & exclusive_way));

  always_ff @(posedge clk) begin
    if (victim_take) begin
      fill_keep <= keep_line;
    end
  end

endmodule
