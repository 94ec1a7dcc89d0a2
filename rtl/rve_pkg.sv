package rve_pkg;

  // Sizing
  localparam int SLOTS = 3;
  localparam int ENGINES = 4;
  localparam int POSITIONS = 32;
  localparam int CONTENTS = 4;
  localparam int LANES = 4;

  // Payload buffer: 16 slots of 128 beats, eight banks of 256 rows
  localparam int BEAT_BYTES = 16;
  localparam int PACKET_SLOTS = 16;
  localparam int SLOT_BEATS = 128;
  localparam int MAX_PACKET_BYTES = 2048;
  localparam int BANKS = 8;

  // Rule word layout
  localparam int RULE_BITS = 512;
  localparam int POS_BITS = 10;
  localparam int POS_BYTE = 0;
  localparam int POS_FOLD = 8;
  localparam int POS_WILD = 9;
  localparam int START_MASK_LSB = 320;
  localparam int END_MASK_LSB = 352;
  localparam int LIMITS_LSB = 384;
  localparam int LIMIT_BITS = 11;
  localparam int CONTENT_LIMIT_BITS = 22;
  localparam int RULE_VALID_BIT = 472;
  localparam int CONTENT_COUNT_LSB = 473;

  // Verdict word
  localparam int VD_HANDLE_LSB = 0;
  localparam int VD_RULE_LSB = 8;
  localparam int VD_OFFSET_LSB = 18;
  localparam int VD_CODE_LSB = 29;

  typedef enum logic [2:0] {
    VD_NO_MATCH = 3'd0,
    VD_MATCH = 3'd1,
    VD_UNDECIDED = 3'd2,
    VD_STALE = 3'd4,
    VD_NO_RULE = 3'd5
  } verdict_code_t;

endpackage
