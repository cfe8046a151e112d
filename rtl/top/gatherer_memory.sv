// Line-buffer macros shared by the slice writes and the superpixel reads.
module gatherer_memory (
  input  logic        clk,
  input  logic        write_request,
  input  logic [10:0] write_slot,
  input  logic [59:0] write_data,
  input  logic        read_request,
  input  logic [10:0] read_slot,
  output logic        write_grant,
  output logic        read_grant,
  output logic [59:0] read_data            // in the cycle after read_grant
);

  localparam int BANKS = 8;

  logic [63:0] bank_data [BANKS];
  logic [BANKS-1:0] read_bank;             // one-hot
  logic        conflict;

  // ARBITRATION
  // A write never waits for a read, so no slice is lost. The read tries again in the next cycle.
  assign conflict = write_request && read_request && (write_slot[10:8] == read_slot[10:8]);
  assign write_grant = write_request;
  assign read_grant = read_request && !conflict;

  // BANKS
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    logic write_select;
    logic read_select;

    assign write_select = write_grant && (write_slot[10:8] == 3'(bank));
    assign read_select = read_grant && (read_slot[10:8] == 3'(bank));

    sram_256x64 u_sram (
      .clk   (clk),
      .ce    (write_select || read_select),
      .we    (write_select),
      .addr  (write_select ? write_slot[7:0] : read_slot[7:0]),
      .wdata ({4'b0, write_data}),
      .rdata (bank_data[bank])
    );
  end

  // READ DATA
  always_ff @(posedge clk) begin
    if (read_grant) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        read_bank[bank] <= read_slot[10:8] == 3'(bank);
      end
    end
  end

  always_comb begin
    read_data = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      read_data = read_data | (bank_data[bank][59:0] & {60{read_bank[bank]}});
    end
  end

endmodule
