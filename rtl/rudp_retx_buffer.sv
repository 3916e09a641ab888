// Retransmit buffer with read capture registers, in one of two builds that
// the package's RETX_SRAM_WORDS picks.
//
// 512-word macros: two 512 x 64 banks. The top slot bit picks the bank, so
// a slot's words are contiguous in one bank. Read data goes straight from
// the macro pins into capture registers on a clock gated by the read of the
// cycle before, and the bank is chosen one cycle later.
//
// 1024-word macros (the 1K derivative): one 1024 x 64 bank, a slot's words
// at address {slot, word}, and one set of capture registers on the same
// gated clock, with no bank select.
module rudp_retx_buffer
  import rudp_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset_n,
  input  logic                    test_mode,
  input  logic                    write_enable,
  input  logic [SLOT_BITS-1:0]    write_slot,
  input  logic [PAYLOAD_BITS-1:0] write_word,
  input  logic [63:0]             write_data,
  input  logic                    read_enable,
  input  logic [SLOT_BITS-1:0]    read_slot,
  input  logic [PAYLOAD_BITS-1:0] read_word,
  output logic [63:0]             read_data
);

  localparam int BANKS = BUFFER_WORDS / RETX_SRAM_WORDS;
  localparam int BANK_BITS = $clog2(BANKS);
  localparam int ADDRESS_BITS = $clog2(RETX_SRAM_WORDS);

  if (BANKS == 1) begin : g_one_bank
    logic        read_pending;
    logic        capture_clk;
    logic [63:0] bank_data;
    logic [63:0] capture;

    rudp_sram_bank #(
      .WORDS (RETX_SRAM_WORDS)
    ) u_bank (
      .clk           (clk),
      .write_enable  (write_enable),
      .write_address (ADDRESS_BITS'({write_slot, write_word})),
      .write_data    (write_data),
      .read_enable   (read_enable),
      .read_address  (ADDRESS_BITS'({read_slot, read_word})),
      .read_data     (bank_data)
    );

    always_ff @(posedge clk or negedge reset_n) begin
      if (!reset_n) begin
        read_pending <= 1'b0;
      end else begin
        read_pending <= read_enable;
      end
    end

    rudp_clock_gate u_capture_gate (
      .clk         (clk),
      .enable      (read_pending),
      .test_enable (test_mode),
      .gated_clk   (capture_clk)
    );

    // Capture
    always_ff @(posedge capture_clk) begin
      capture <= bank_data;
    end

    assign read_data = capture;
  end else begin : g_two_banks
    logic [ADDRESS_BITS-1:0] write_address;
    logic [ADDRESS_BITS-1:0] read_address;
    logic [BANKS-1:0][63:0]  captured;

    assign write_address = {write_slot[SLOT_BITS-BANK_BITS-1:0], write_word};
    assign read_address = {read_slot[SLOT_BITS-BANK_BITS-1:0], read_word};

    for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
      logic        bank_write;
      logic        bank_read;
      logic        read_pending;
      logic        capture_clk;
      logic [63:0] bank_data;
      logic [63:0] capture;

      assign bank_write = write_enable && write_slot[SLOT_BITS-1:SLOT_BITS-BANK_BITS] == BANK_BITS'(bank);
      assign bank_read = read_enable && read_slot[SLOT_BITS-1:SLOT_BITS-BANK_BITS] == BANK_BITS'(bank);

      rudp_sram_bank #(
        .WORDS (RETX_SRAM_WORDS)
      ) u_bank (
        .clk           (clk),
        .write_enable  (bank_write),
        .write_address (write_address),
        .write_data    (write_data),
        .read_enable   (bank_read),
        .read_address  (read_address),
        .read_data     (bank_data)
      );

      always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
          read_pending <= 1'b0;
        end else begin
          read_pending <= bank_read;
        end
      end

      rudp_clock_gate u_capture_gate (
        .clk         (clk),
        .enable      (read_pending),
        .test_enable (test_mode),
        .gated_clk   (capture_clk)
      );

      // Capture
      always_ff @(posedge capture_clk) begin
        capture <= bank_data;
      end

      assign captured[bank] = capture;
    end

    // The reader keeps its slot for a whole datagram, so its bank bits are
    // steady when the captured word is used.
    assign read_data = captured[read_slot[SLOT_BITS-1:SLOT_BITS-BANK_BITS]];
  end

endmodule
