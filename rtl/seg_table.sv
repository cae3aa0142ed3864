module seg_table
  import lsd_pkg::*;
  import track_pkg::*;
(
  input  logic clk,
  input  logic rst,

  // tracker commands, up to two a cycle, in order
  input  logic [1:0] command_valid,
  input  bank_cmd_t command [2],
  output logic command_space,
  output logic [MERGE_SLOTS-1:0] merge_done,

  // close reads of the row-end sweep
  input  logic close_request_valid,
  input  logic [ENTRY_BITS-1:0] close_request_entry,
  output logic close_request_ready,
  output logic [3:0] close_valid,
  output seg_entry_t read_entry [4],
  input  logic [3:0] close_taken,

  output logic busy
);

  logic [1:0] bank_command_valid [4];
  logic [3:0] space;
  logic side_valid [4];
  bank_cmd_t side_command [4];
  logic side_valid_reg [4];
  bank_cmd_t side_command_reg [4];
  seg_entry_t slot_sums [MERGE_SLOTS];
  logic ram_enable [4];
  logic ram_write [4];
  logic [5:0] ram_address [4];
  logic [255:0] ram_write_data [4];
  logic [255:0] ram_read_data [4];
  logic [3:0] transfer_valid;
  logic [ENTRY_BITS-1:0] transfer_dest [4];
  logic [SLOT_BITS-1:0] transfer_slot [4];
  logic [3:0] transfer_taken;
  logic [MERGE_SLOTS-1:0] rename_done [4];
  logic [3:0] bank_busy;

  // commands to the bank of their entry
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      for (int k = 0; k < 2; k++) begin
        bank_command_valid[b][k] = command_valid[k] && command[k].entry[1:0] == 2'(b);
      end
    end
  end

  assign command_space = &space;

  // one transfer of merged sums a cycle, then the sweep's close read, on each bank's side port;
  // the sums wait in their merge slot's register until the survivor's unit takes them in
  logic move;
  logic [1:0] source;
  logic [1:0] dest_bank;

  always_comb begin
    move = 1'b0;
    source = '0;
    for (int b = 3; b >= 0; b--) begin
      if (transfer_valid[b]) begin
        move = 1'b1;
        source = 2'(b);
      end
    end
    dest_bank = transfer_dest[source][1:0];
    transfer_taken = '0;
    merge_done = '0;
    for (int b = 0; b < 4; b++) begin
      side_valid[b] = 1'b0;
      side_command[b] = '0;
    end
    if (move) begin
      transfer_taken[source] = 1'b1;
      side_valid[dest_bank] = 1'b1;
      side_command[dest_bank].kind = CMD_ADD;
      side_command[dest_bank].entry = transfer_dest[source];
      side_command[dest_bank].x[SLOT_BITS-1:0] = transfer_slot[source];
    end
    close_request_ready = !(move && dest_bank == close_request_entry[1:0]);
    if (close_request_valid && close_request_ready) begin
      side_valid[close_request_entry[1:0]] = 1'b1;
      side_command[close_request_entry[1:0]].kind = CMD_CLOSE;
      side_command[close_request_entry[1:0]].entry = close_request_entry;
    end
    for (int b = 0; b < 4; b++) begin
      merge_done = merge_done | rename_done[b];
    end
  end

  assign busy = |bank_busy || side_valid_reg[0] || side_valid_reg[1] || side_valid_reg[2] || side_valid_reg[3];

  always_ff @(posedge clk) begin
    if (move) begin
      slot_sums[transfer_slot[source]] <= read_entry[source];
    end
  end

  // side commands reach their bank from a register
  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      side_valid_reg[b] <= !rst && side_valid[b];
      side_command_reg[b] <= side_command[b];
    end
  end

  // banks and their update units
  for (genvar b = 0; b < 4; b++) begin : g_bank
    seg_bank_update #(
      .BANK(2'(b))
    ) u_update (
      .clk(clk),
      .rst(rst),
      .command_valid(bank_command_valid[b]),
      .command(command),
      .command_space(space[b]),
      .side_valid(side_valid_reg[b]),
      .side_command(side_command_reg[b]),
      .slot_sums(slot_sums),
      .ram_enable(ram_enable[b]),
      .ram_write(ram_write[b]),
      .ram_address(ram_address[b]),
      .ram_write_data(ram_write_data[b]),
      .ram_read_data(ram_read_data[b]),
      .close_valid(close_valid[b]),
      .close_taken(close_taken[b]),
      .transfer_valid(transfer_valid[b]),
      .transfer_dest(transfer_dest[b]),
      .transfer_slot(transfer_slot[b]),
      .transfer_taken(transfer_taken[b]),
      .read_entry(read_entry[b]),
      .merge_done(rename_done[b]),
      .busy(bank_busy[b])
    );
  end

  lsd_sram_64x256 u_bank0 (
    .clk(clk),
    .enable(ram_enable[0]),
    .write(ram_write[0]),
    .address(ram_address[0]),
    .write_data(ram_write_data[0]),
    .read_data(ram_read_data[0])
  );

  lsd_sram_64x256 u_bank1 (
    .clk(clk),
    .enable(ram_enable[1]),
    .write(ram_write[1]),
    .address(ram_address[1]),
    .write_data(ram_write_data[1]),
    .read_data(ram_read_data[1])
  );

  lsd_sram_64x256 u_bank2 (
    .clk(clk),
    .enable(ram_enable[2]),
    .write(ram_write[2]),
    .address(ram_address[2]),
    .write_data(ram_write_data[2]),
    .read_data(ram_read_data[2])
  );

  lsd_sram_64x256 u_bank3 (
    .clk(clk),
    .enable(ram_enable[3]),
    .write(ram_write[3]),
    .address(ram_address[3]),
    .write_data(ram_write_data[3]),
    .read_data(ram_read_data[3])
  );

endmodule
