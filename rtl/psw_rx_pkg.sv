// Receive-side constants of the port partition
package psw_rx_pkg;

  // control symbols
  localparam logic [7:0] SYMBOL_STP = 8'hFB;
  localparam logic [7:0] SYMBOL_SDP = 8'h5C;
  localparam logic [7:0] SYMBOL_END = 8'hFD;
  localparam logic [7:0] SYMBOL_EDB = 8'hFE;

  // data link states, as psw_tx_path decodes them
  localparam logic [1:0] DL_INACTIVE = 2'd0;
  localparam logic [1:0] DL_INIT = 2'd1;
  localparam logic [1:0] DL_ACTIVE = 2'd2;

  // how a received TLP ended
  localparam logic [1:0] END_GOOD = 2'd0;
  localparam logic [1:0] END_NULLIFIED = 2'd1;
  localparam logic [1:0] END_ERROR = 2'd2;

  // queues: 0 posted, 1 non-posted, 2 completion
  localparam logic [1:0] QUEUE_POSTED = 2'd0;
  localparam logic [1:0] QUEUE_NON_POSTED = 2'd1;
  localparam logic [1:0] QUEUE_COMPLETION = 2'd2;

  // header SRAM: five-word slots
  localparam logic [2:0][4:0] HEADER_SLOTS = {5'd19, 5'd12, 5'd20};
  localparam logic [2:0][7:0] HEADER_BASE = {8'd160, 8'd100, 8'd0};
  localparam logic [2:0][7:0] HEADER_LAST_SLOT = {8'd250, 8'd155, 8'd95};

  // payload SRAM: four-word blocks, one per data credit
  localparam logic [2:0][6:0] PAYLOAD_BLOCKS = {7'd60, 7'd4, 7'd64};
  localparam logic [2:0][8:0] PAYLOAD_BASE = {9'd272, 9'd256, 9'd0};
  localparam logic [2:0][8:0] PAYLOAD_LAST = {9'd511, 9'd271, 9'd255};
  localparam logic [2:0][9:0] PAYLOAD_SIZE = {10'd240, 10'd16, 10'd256};

  // advertised credits equal the queue sizes
  localparam logic [2:0][7:0] ADVERTISED_HEADER = {8'd19, 8'd12, 8'd20};
  localparam logic [2:0][11:0] ADVERTISED_DATA = {12'd60, 12'd4, 12'd64};

  // maximum payload of 256 bytes
  localparam logic [9:0] MAX_PAYLOAD_WORDS = 10'd64;

endpackage
