// Constants and the layer descriptor common to the kiewa-trg units.
package kiewa_pkg;

  // BLOCK IDENTITY
  localparam logic [15:0] BLOCK_CODE = 16'h6B74;
  localparam logic [7:0] REVISION = 8'h03;
  localparam logic [31:0] IDCODE = 32'h26B7_4001;

  // MEMORIES
  localparam int TRACE_MACROS = 9;
  localparam int WEIGHT_MACROS = 6;
  localparam int ACT_MACROS = 4;
  localparam int MACRO_COUNT = TRACE_MACROS + WEIGHT_MACROS + ACT_MACROS;
  localparam int FIRST_WEIGHT_MACRO = TRACE_MACROS;
  localparam int WEIGHT_BITS = 768;

  // CLASSIFIER
  localparam int LAYERS = 5;

  // LAYER DESCRIPTOR
  typedef struct packed {
    logic [6:0] cin;
    logic [6:0] cout;
    logic [2:0] stride;
    logic [2:0] pad;
    logic [9:0] lin;
    logic [9:0] lout;
    logic [7:0] wbase;
    logic [7:0] mult;
    logic [4:0] shift;
    logic relu;
  } layer_desc_t;

endpackage
