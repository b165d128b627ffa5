// SIZES
localparam int RECORDS = 819;
localparam int PRBS = 273;
localparam int CODE_MAX = 1023;
localparam int BIST_CYCLES = 2630;  // mbist_start rise to mbist_done rise with the banks already quiet
localparam int BIST_OPERATIONS = 2560;  // macro operations of a run, all made before mbist_done
localparam int QUIET_CYCLES = 64;  // quiet window ahead of a run
localparam int HISTORY_SLACK = 1000;  // port to bank latency bound, in cycles, for dumps beside traffic

// CELL REGISTERS
localparam int REG_ID = 'h00;
localparam int REG_CTRL = 'h01;
localparam int REG_AVG = 'h02;
localparam int REG_NB = 'h03;
localparam int REG_HIST = 'h04;
localparam int REG_POOL = 'h05;
localparam int REG_DUMP = 'h06;
localparam int REG_STATUS = 'h07;
localparam int REG_BEAT_COUNT = 'h08;
localparam int REG_RECORD_COUNT = 'h09;
localparam int REG_DROP_COUNT = 'h0A;
localparam int REG_HIT_COUNT = 'h0B;
localparam int REG_LOST_COUNT = 'h0C;
localparam int REG_PROFILE = 'h0D;

localparam logic [31:0] RESET_CTRL = 32'h0000_0001;
localparam logic [31:0] RESET_AVG = 32'h0000_0703;
localparam logic [31:0] RESET_NB = 32'h0008_0030;
localparam logic [31:0] RESET_HIST = 32'h1004_6000;
localparam logic [31:0] RESET_POOL = 32'h0000_0004;

localparam logic [31:0] MASK_CTRL = 32'h0000_0001;
localparam logic [31:0] MASK_AVG = 32'h0000_0F07;
localparam logic [31:0] MASK_NB = 32'h00FF_03FF;
localparam logic [31:0] MASK_HIST = 32'hFF0F_73FF;
localparam logic [31:0] MASK_POOL = 32'h0000_0007;

typedef struct {
  logic [191:0] data;
  logic [1:0] carrier;
  logic [3:0] symbol;
  logic [8:0] prb;
  logic [3:0] stream;
  logic [1:0] re_type;
  logic last;
  int gap;  // idle cycles ahead of the beat
} beat_t;

typedef struct {
  int record;
  int re_type;
  int code;
  int carrier;
  int prb;
  int symbol;
  longint cycle;  // cycle in which the PRB ended at the port
} update_t;
