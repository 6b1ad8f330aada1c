// Scrubber parameters and types

package its_pkg;

  // sizing
  parameter int N_ENGINES = 3;
  parameter int N_SLOTS = 64;
  parameter int SLOT_W = 6;
  parameter int N_WALK = 256;
  parameter int WALK_W = 8;

  // node format
  parameter int ADDR_W = 40;
  parameter int INDEX_W = 21;
  parameter int COUNTER_W = 56;
  parameter int ROOT_W = 8 * COUNTER_W;
  parameter int MAX_DEPTH = 7;

  typedef struct packed {
    logic [1:0] region;
    logic [2:0] level;
    logic [INDEX_W-1:0] index;
  } node_id_t;

  // in-flight entry as the load path needs it
  typedef struct packed {
    node_id_t id;
    logic parent_root;
    logic [WALK_W-1:0] parent_entry;
    logic [2:0] child;
    logic has_entry;
    logic [WALK_W-1:0] own_entry;
  } slot_info_t;

  // verdict codes
  parameter logic [3:0] CODE_PASS = 4'd0;
  parameter logic [3:0] CODE_FAIL = 4'd1;
  parameter logic [3:0] CODE_STALE = 4'd2;
  parameter logic [3:0] CODE_BUS_ERROR = 4'd3;
  parameter logic [3:0] CODE_ROOT_FIX = 4'd4;
  parameter logic [3:0] CODE_NOTICE_DROP = 4'd5;

  // notice kinds
  parameter logic [1:0] NOTICE_NODE = 2'd0;
  parameter logic [1:0] NOTICE_ROOT = 2'd1;
  parameter logic [1:0] NOTICE_OPEN = 2'd2;

  // epoch tracker states
  parameter logic [1:0] EPOCH_CLEAN_EVEN = 2'd0;
  parameter logic [1:0] EPOCH_CLEAN_ODD = 2'd1;
  parameter logic [1:0] EPOCH_NOTICED = 2'd2;
  parameter logic [1:0] EPOCH_QUEUED = 2'd3;

  // memory BIST request, shared by every macro
  typedef struct packed {
    logic en;
    logic men;
    logic wen;
    logic ren;
    logic [8:0] addr;
    logic [63:0] din;
  } bist_req_t;

  // register map (word addresses)
  parameter logic [9:0] REG_ID = 10'h000;
  parameter logic [9:0] REG_CONFIG = 10'h001;
  parameter logic [9:0] REG_CONTROL = 10'h002;
  parameter logic [9:0] REG_RATE = 10'h003;
  parameter logic [9:0] REG_STATUS = 10'h004;
  parameter logic [9:0] REG_PASS_COUNT = 10'h005;
  parameter logic [9:0] REG_NODE_COUNT = 10'h006;
  parameter logic [9:0] REG_FAIL_COUNT = 10'h007;
  parameter logic [9:0] REG_STALE_COUNT = 10'h008;
  parameter logic [9:0] REG_BUS_ERROR_COUNT = 10'h009;
  parameter logic [9:0] REG_NOTICE_COUNT = 10'h00A;
  parameter logic [9:0] REG_REWALK_COUNT = 10'h00B;
  parameter logic [9:0] REG_LOG_STATUS = 10'h00C;
  parameter logic [9:0] REG_REGION_BASE = 10'h010;
  parameter logic [9:0] REG_ROOT_BASE = 10'h040;
  parameter logic [9:0] REG_LOG_BASE = 10'h100;

  parameter logic [31:0] SCRUBBER_ID = 32'h4954_5301;
  parameter logic [31:0] TAP_IDCODE = 32'h2A5C_31D3;

  // first node of each level, in nodes from the region base: (8^l - 8) / 7
  function automatic logic [21:0] level_offset(input logic [2:0] level);
    case (level)
      3'd2: level_offset = 22'd8;
      3'd3: level_offset = 22'd72;
      3'd4: level_offset = 22'd584;
      3'd5: level_offset = 22'd4680;
      3'd6: level_offset = 22'd37448;
      3'd7: level_offset = 22'd299592;
      default: level_offset = 22'd0;
    endcase
  endfunction

  // byte address of node (level, index) of a region
  function automatic logic [ADDR_W-1:0] node_address(input logic [ADDR_W-1:0] base, input logic [2:0] level, input logic [INDEX_W-1:0] index);
    logic [21:0] node_number;
    node_number = level_offset(level) + {1'b0, index};
    node_address = base + {{(ADDR_W-28){1'b0}}, node_number, 6'd0};
  endfunction

endpackage
