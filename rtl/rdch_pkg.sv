// Shared constants and the configuration, mode and status records of rdch.
package rdch_pkg;

  // LOOP LATENCY
  // Edges from the input register to the phase update, by window offset
  localparam int LOOP_EDGES_NEWEST = 13;
  localparam int LOOP_EDGES_MIDDLE = 14;
  localparam int LOOP_EDGES_OLDEST = 15;

  // FORMATS
  localparam int SAMPLE_W = 7;   // port samples, two's complement
  localparam int Z_W = 8;        // interpolator output, half a sample LSB
  localparam int P_W = 9;        // partial sums, units of z
  localparam int Y_W = 10;       // detector input, p0 + p1
  localparam int COEF_W = 10;    // equalizer coefficients, 256 is 1.0
  localparam int COEF_STORE_W = 16;
  localparam int BM_W = 6;       // branch metrics
  localparam int PM_W = 10;      // path metrics, modular
  localparam int DIFF_W = 7;     // metric differences, saturated
  localparam int COST_W = 8;     // backward-pass costs, saturated
  localparam int REL_W = 5;      // reliability magnitude
  localparam int CODE_W = 6;     // gain and offset codes
  localparam int CODE_MID = 32;

  // SECTOR LIMITS
  localparam int WINDOW_LIMIT = 2000;  // acq_len + search_len at most this
  localparam int SOVA_L = 128;

  // CONFIGURATION
  // Written over APB, carried to the clk domain as one record
  typedef struct packed {
    logic adapt_en;                  // LMS runs while tracking
    logic miss_replay_en;            // a sync miss starts a replay
    logic [10:0] acq_len;            // acquisition cycles after a start
    logic [10:0] search_len;         // search window cycles after acquisition
    logic [7:0] gain_ref;            // preamble target of the larger |z| of two cycles
    logic [3:0] gain_shift;          // gain integrator step
    logic [3:0] offset_shift;        // offset integrator step
    logic [3:0] kp_acq;              // timing loop, proportional, acquisition
    logic [3:0] ki_acq;              // timing loop, integral, acquisition
    logic [3:0] kp_trk;              // timing loop, proportional, tracking
    logic [3:0] ki_trk;              // timing loop, integral, tracking
    logic [3:0] lms_shift;           // sign-sign LMS step
    logic signed [7:0] g0;           // target, newest bit
    logic signed [7:0] g1;           // target, previous bit
    logic [7:0][5:0] pred1;          // predictor taps on e(n-1), by state
    logic [7:0][5:0] pred2;          // predictor taps on e(n-2), by state
    logic [31:0][1:0] sync_template; // 01 is +1, 11 is -1, else 0
    logic signed [15:0] sync_threshold;
    logic [7:0] rel_scale;           // reliability scale, 64 is 1.0
  } cfg_t;

  // MODE
  // Sector state as every unit sees it, one register in rdch_sector
  typedef struct packed {
    logic run;      // samples are processed (live sector or replay)
    logic acq;      // acquisition part of a sector or replay
    logic restart;  // first cycle of a start: timing loop and equalizer restart
    logic replay;   // samples come from the sample buffer
  } mode_t;

  // STATUS
  typedef struct packed {
    logic [1:0] lock_lost;           // sticky, per reader
    logic sync_found;                // the last sector or replay found its mark
    logic sync_missed;               // sticky
    logic replay_busy;
    logic capture_wrapped;           // the last capture ran past 2,048 cycles
    logic configured;                // a configuration has landed since the clk reset
    logic [1:0][5:0] gain_code;
    logic [1:0][5:0] offset_code;
    logic [1:0][1:0] window_offset;
    logic [1:0][4:0] phase;
    logic [15:0] sector_count;       // sectors whose mark was found
    logic [15:0] miss_count;         // search windows closed without a mark
  } status_t;

endpackage
