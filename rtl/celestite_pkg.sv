package celestite_pkg;

  // channel sizing
  localparam int WINDOW_DEPTH = 24;
  localparam int WBUF_DEPTH = 6;
  localparam int LANE_FIFO_DEPTH = 6;

  // cells, queues and pointers
  localparam int CELL_BITS = 256;
  localparam int QUEUE_BITS = 9;
  localparam int NUM_QUEUES = 512;
  localparam int POINTER_BITS = 12;
  localparam int SLOT_BITS = 9;
  localparam int TAG_BITS = 5;
  localparam int ORDER_BITS = 8;
  localparam int NUM_CHANNELS = 8;
  localparam int NUM_BANKS = 16;

  // bursts
  localparam int BURST_DATA_BITS = 278;
  localparam int BURST_BITS = 288;
  localparam int BEAT_BITS = 36;

  // command codes
  localparam logic [1:0] CMD_NOP = 2'd0;
  localparam logic [1:0] CMD_READ = 2'd1;
  localparam logic [1:0] CMD_WRITE = 2'd2;
  localparam logic [1:0] CMD_REFRESH = 2'd3;

endpackage
