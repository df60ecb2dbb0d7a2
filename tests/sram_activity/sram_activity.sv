// SRAM access counts

module lane_ram_activity (
  input logic       clk,
  input logic       table_write,
  input logic       stall,
  input logic [1:0] step_kind,
  input logic [1:0] p1_kind
);

  longint unsigned cycles, writes, held, symbol_reads, held_symbol, write_held_symbol;
  logic             write_last;

  initial begin
    cycles = 0;
    writes = 0;
    held = 0;
    symbol_reads = 0;
    held_symbol = 0;
    write_held_symbol = 0;
    write_last = 1'b0;
  end

  // Count the edges that each kind of access needs
  always @(posedge clk) begin
    cycles <= cycles + 1;
    writes <= writes + longint'(table_write === 1'b1);
    held <= held + longint'(stall === 1'b1);
    symbol_reads <= symbol_reads + longint'(stall === 1'b0 && step_kind === 2'b11);
    held_symbol <= held_symbol + longint'(stall === 1'b1 && p1_kind === 2'b11);
    write_held_symbol <= write_held_symbol + longint'(write_last && stall === 1'b1 && p1_kind === 2'b11);
    write_last <= table_write === 1'b1;
  end

  final begin
    $display("SRAM-ACTIVITY cdf %m cycles %0d writes %0d held %0d symbol_reads %0d held_symbol %0d write_then_held_symbol %0d",
      cycles, writes, held, symbol_reads, held_symbol, write_held_symbol);
  end

endmodule

module stream_ram_activity (
  input logic       clk,
  input logic [1:0] ram_write,
  input logic [1:0] ram_read,
  input logic [1:0] read_done,
  input logic       step
);

  longint unsigned cycles;
  longint unsigned writes [2];
  longint unsigned reads [2];
  longint unsigned new_reads [2];

  initial begin
    cycles = 0;
    for (int b = 0; b < 2; b++) begin
      writes[b] = 0;
      reads[b] = 0;
      new_reads[b] = 0;
    end
  end

  // Count writes, reads, and reads of an address other than the last one read
  always @(posedge clk) begin
    cycles <= cycles + 1;
    for (int b = 0; b < 2; b++) begin
      writes[b] <= writes[b] + longint'(ram_write[b] === 1'b1);
      reads[b] <= reads[b] + longint'(ram_read[b] === 1'b1);
      new_reads[b] <= new_reads[b] + longint'(ram_read[b] === 1'b1 && !(read_done[b] === 1'b1 && step === 1'b0));
    end
  end

  final begin
    for (int b = 0; b < 2; b++) begin
      $display("SRAM-ACTIVITY stream %m.buffer%0d cycles %0d writes %0d reads %0d new_reads %0d",
        b, cycles, writes[b], reads[b], new_reads[b]);
    end
  end

endmodule

bind lane lane_ram_activity u_ram_activity (
  .clk         (clk),
  .table_write (table_write),
  .stall       (stall),
  .step_kind   (step_kind),
  .p1_kind     (p1_kind)
);

bind stream_buffer stream_ram_activity u_ram_activity (
  .clk       (clk),
  .ram_write (ram_write),
  .ram_read  (ram_read),
  .read_done (read_done),
  .step      (step)
);
