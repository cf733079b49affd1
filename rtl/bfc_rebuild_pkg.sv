// Internal word layouts and codes of the rebuild engine.
package bfc_rebuild_pkg;

  import bfc_pkg::*;

  // MASTER KEY LIST
  localparam logic [1:0] STATE_STAGED = 2'd0;
  localparam logic [1:0] STATE_TABLE = 2'd1;
  localparam logic [1:0] STATE_SPILL = 2'd2;

  typedef struct packed {
    logic [KEY_W-1:0]       key;
    logic                   valid;
    logic [1:0]             state;
    logic [SPILL_IDX_W-1:0] spill;
  } master_word_t;

  // PEEL STATE
  localparam int DEGREE_W = 6;
  localparam int SHADOW_W = CHECK_W + RULE_W;
  localparam int PEEL_W = 64;
  localparam logic [DEGREE_W-1:0] DEGREE_MAX = '1;

  typedef struct packed {
    logic [DEGREE_W-1:0] degree;
    logic [RULE_W-1:0]   edges;    // XOR of the rule indices on the slot
    logic [SHADOW_W-1:0] shadow;   // copy of the pipes' table slot
  } slot_t;

  typedef enum logic [2:0] {
    PEEL_NONE,
    PEEL_READ,
    PEEL_SCAN,
    PEEL_CLEAR,
    PEEL_ADD,
    PEEL_REMOVE,
    PEEL_TAKE,     // remove only while the own slot still has degree one
    PEEL_ASSIGN
  } peel_op_t;

  // PEEL STACK
  localparam int STACK_ENTRY_W = RULE_W + 2;

  // RULE PIPELINE ENTRIES
  typedef enum logic [3:0] {
    ENTRY_ADD,
    ENTRY_RESTORE,
    ENTRY_PEEL,
    ENTRY_SUSPECT,
    ENTRY_ASSIGN,
    ENTRY_LOOKUP,
    ENTRY_COMPARE,   // key compare with every valid word
    ENTRY_FETCH,
    ENTRY_DELETE,
    ENTRY_INSERT,
    ENTRY_CHECK      // key compare with installed words only (ADD and INSERT)
  } entry_kind_t;

  // UPDATE TOKEN SOURCES
  typedef enum logic [2:0] {
    SEND_NONE,
    SEND_SEED,
    SEND_INSERT_TABLE,
    SEND_INSERT_SPILL,
    SEND_KEY_WRITE,
    SEND_KEY_CLEAR,
    SEND_DELETE_SPILL,
    SEND_FILL
  } send_t;

endpackage
