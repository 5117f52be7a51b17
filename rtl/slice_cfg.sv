// The slice's own copy of the codec masks and bases, written and read one byte at a time.
module slice_cfg
  import vqc_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 cbus_we,
  input  logic [7:0]                           cbus_addr,
  input  logic [7:0]                           cbus_wdata,
  output logic [7:0]                           cbus_rdata,
  output logic [FORMAT_COUNT-1:0][STATE_W-1:0] cfg_mask,
  output logic [CLASS_COUNT-1:0][CREDIT_W-1:0] cfg_base
);

  localparam int MASK_BYTES = STATE_W / 8;
  localparam int BASE_BYTES = CREDIT_W / 8;
  localparam int BASE_ADDR = FORMAT_COUNT * MASK_BYTES;
  localparam int BYTE_COUNT = BASE_ADDR + CLASS_COUNT * BASE_BYTES;

  logic [BYTE_COUNT-1:0][7:0] bytes;

  // BYTE MAP
  for (genvar f = 0; f < FORMAT_COUNT; f++) begin : g_mask
    assign cfg_mask[f] = bytes[f * MASK_BYTES +: MASK_BYTES];
  end

  for (genvar c = 0; c < CLASS_COUNT; c++) begin : g_base
    assign cfg_base[c] = bytes[BASE_ADDR + c * BASE_BYTES +: BASE_BYTES];
  end

  // WRITE
  for (genvar b = 0; b < BYTE_COUNT; b++) begin : g_byte
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        bytes[b] <= '0;
      end else if (cbus_we && cbus_addr == 8'(b)) begin
        bytes[b] <= cbus_wdata;
      end
    end
  end

  // READ
  // Addresses above the last base byte read 0.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cbus_rdata <= '0;
    end else if (cbus_addr < 8'(BYTE_COUNT)) begin
      cbus_rdata <= bytes[cbus_addr];
    end else begin
      cbus_rdata <= '0;
    end
  end

endmodule
