module seg_alias
  import lsd_pkg::*;
  import track_pkg::*;
(
  input  logic clk,
  input  logic rst,

  // frame start: every entry maps to itself
  input  logic init,

  // merges of the pair that left the loop last cycle
  input  merge_cast_t cast,

  // entries returned to the free list map to themselves again
  input  logic release_valid,
  input  logic [ENTRIES-1:0] release_entries,

  // lookups before this cycle's merges
  input  logic [ENTRY_BITS-1:0] read_label [2],
  output logic [ENTRY_BITS-1:0] read_entry [2]
);

  logic [ENTRY_BITS-1:0] alias_table [ENTRIES];
  logic [ENTRY_BITS-1:0] alias_next [ENTRIES];

  // the frame start takes effect a cycle later, from one register; no merge or lookup meets it
  logic clear;

  always_ff @(posedge clk) begin
    clear <= rst || init;
  end

  // parallel re-pointing
  always_comb begin
    for (int k = 0; k < ENTRIES; k++) begin
      alias_next[k] = follow_entry(alias_table[k], cast);
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < ENTRIES; k++) begin
      if (clear || (release_valid && release_entries[k])) begin
        alias_table[k] <= ENTRY_BITS'(k);
      end else begin
        alias_table[k] <= alias_next[k];
      end
    end
  end

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      read_entry[p] = alias_table[read_label[p]];
    end
  end

endmodule
