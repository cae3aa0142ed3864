module seg_alias
  import lsd_pkg::*;
  import track_pkg::*;
(
  input  logic clk,
  input  logic rst,
  // frame start: every entry maps to itself
  input  logic init,

  // merges of the pair that left the loop last cycle; the loop leaves a cycle free after a pair with two
  output logic repoint_wait,
  input  merge_cast_t cast,

  // entries returned to the free list map to themselves again
  input  logic release_valid,
  input  logic [ENTRIES-1:0] release_entries,

  // lookups straight from the table, by the label's nibbles decoded one-hot, and the merges that the table takes
  // only at the end of this cycle; the low nibble's select comes in four copies, one for each quarter of the
  // groups, to split its fan-out
  input  logic [15:0] read_low [2][4],
  input  logic [15:0] read_high [2],
  output logic [ENTRY_BITS-1:0] read_entry [2],
  output merge_cast_t read_missed
);

  logic [ENTRY_BITS-1:0] alias_table [ENTRIES];

  // the frame start takes effect a cycle later, from one register; no merge or lookup meets it
  logic clear;

  always_ff @(posedge clk) begin
    clear <= rst || init;
  end

  // one re-point a cycle: the second merge of a pair waits a cycle in a register
  logic held_valid;
  logic [ENTRY_BITS-1:0] held_absorbed;
  logic [ENTRY_BITS-1:0] held_target;
  logic repoint_valid;
  logic [ENTRY_BITS-1:0] repoint_absorbed;
  logic [ENTRY_BITS-1:0] repoint_target;

  always_ff @(posedge clk) begin
    if (rst) begin
      held_valid <= 1'b0;
    end else begin
      held_valid <= cast.valid0 && cast.valid1;
    end
    held_absorbed <= cast.absorbed1;
    held_target <= cast.target1;
  end

  assign repoint_wait = cast.valid0 && cast.valid1;

  always_comb begin
    repoint_valid = held_valid || cast.valid0 || cast.valid1;
    if (held_valid) begin
      repoint_absorbed = held_absorbed;
      repoint_target = held_target;
    end else if (cast.valid0) begin
      repoint_absorbed = cast.absorbed0;
      repoint_target = cast.target0;
    end else begin
      repoint_absorbed = cast.absorbed1;
      repoint_target = cast.target1;
    end
  end

  // each entry is written by the re-point or as it maps to itself again
  for (genvar k = 0; k < ENTRIES; k++) begin : g_entry
    logic to_self;
    logic write;
    logic [ENTRY_BITS-1:0] target;

    assign to_self = clear || (release_valid && release_entries[k]);
    assign write = to_self || (repoint_valid && target == repoint_absorbed);

    always_ff @(posedge clk) begin
      if (write) begin
        target <= to_self ? ENTRY_BITS'(k) : repoint_target;
      end
    end

    assign alias_table[k] = target;
  end

  // sixteen entries of the low nibble's select in each group, then the group of the high nibble's
  logic [ENTRY_BITS-1:0] group_entry [2][16];

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      for (int h = 0; h < 16; h++) begin
        group_entry[p][h] = '0;
        for (int l = 0; l < 16; l++) begin
          group_entry[p][h] = group_entry[p][h] | ({ENTRY_BITS{read_low[p][h / 4][l]}} & alias_table[16 * h + l]);
        end
      end
      read_entry[p] = '0;
      for (int h = 0; h < 16; h++) begin
        read_entry[p] = read_entry[p] | ({ENTRY_BITS{read_high[p][h]}} & group_entry[p][h]);
      end
    end
  end

  // a held merge comes only in a cycle without merges of its own
  always_comb begin
    read_missed = cast;
    if (held_valid) begin
      read_missed = '0;
      read_missed.valid0 = 1'b1;
      read_missed.absorbed0 = held_absorbed;
      read_missed.target0 = held_target;
    end
  end

  // the loop fires no pair in a cycle of repoint_wait, so the check holds from the second cycle out of reset,
  // when held_valid and cast both come from a cycle of logic
  held_alone: assert property (@(posedge clk) disable iff (rst !== 1'b0)
                               ##1 (held_valid -> ~cast.valid0 && ~cast.valid1));

endmodule
