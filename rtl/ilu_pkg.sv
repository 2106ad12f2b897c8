// Shared sizes and field positions of the ILU engine.
package ilu_pkg;

  // SIZES
  localparam int ROW_W = 10;
  localparam int COL_W = 10;
  localparam int ENTRY_W = 64;
  localparam int WORD_W = 128;
  localparam int MAX_ROW_ENTRIES = 128;
  localparam int BLOCK_ROWS = 1024;
  localparam int LANES = 4;
  localparam int BANK_ENTRIES = 1024;

  // ENTRY FIELDS
  localparam int E_VALUE_LSB = 0;
  localparam int E_COL_LSB = 32;
  localparam int E_COL_MSB = 47;
  localparam int E_EOR = 48;

  // ROW TRAILER FIELDS (last beat of a row load, row_trailer = 1)
  localparam int T_CODE_LSB = 0;      // error code, 0 for a good row, [3:0]
  localparam int T_UPPER_LSB = 8;     // upper entries, diagonal excluded, [15:8]
  localparam int T_COUNT_LSB = 16;    // entries loaded, 1 to 128, [23:16]
  localparam int T_DIAG_LSB = 24;     // slot of the diagonal, [30:24]

  // HEADER WORD FIELDS (first beat of a broadcast or a fetch response)
  localparam int H_RECIP_LSB = 0;     // r(k), [31:0]
  localparam int H_ROW_LSB = 32;      // row index, [41:32]
  localparam int H_COUNT_LSB = 42;    // entries in the row, [49:42]
  localparam int H_UPPER_LSB = 50;    // upper entries that follow, [57:50]
  localparam int H_MARK = 58;         // row marked
  localparam int H_KEPT = 59;         // row kept in its bank
  localparam int H_CODE_LSB = 60;     // the row's own error code, [63:60]

  // ERROR CODES
  localparam logic [3:0] ERR_NONE = 4'd0;
  localparam logic [3:0] ERR_ORDER = 4'd1;
  localparam logic [3:0] ERR_COLUMN = 4'd2;
  localparam logic [3:0] ERR_LENGTH = 4'd3;
  localparam logic [3:0] ERR_NO_DIAG = 4'd4;
  localparam logic [3:0] ERR_ROWS = 4'd5;
  localparam logic [3:0] ERR_STRIPE = 4'd6;
  localparam logic [3:0] ERR_DIAG = 4'd7;
  localparam logic [3:0] ERR_FRAMING = 4'd8;

  localparam logic [31:0] QNAN = 32'h7fc00000;

  // ROW QUEUE FLAGS (bits 63:49 of a queued word, cleared before a lane sees it)
  localparam int Q_TRAILER = 49;      // the row's trailer word
  localparam int Q_BLOCK_END = 50;    // the row or marker closes its block
  localparam int Q_MARKER = 51;       // block end with no row, never sent to a lane
  localparam int Q_FIRST = 52;        // first entry of a row
  localparam int Q_ROW_LSB = 53;      // row index, [62:53]

endpackage
