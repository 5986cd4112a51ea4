module rpk_top_tb;

  // CLOCKS AND RESETS
  real period_ns = 7.1428;
  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;
  longint edge_count = 0;                 // clk rising edges, cfg_clk rises on the odd ones
  bit in_drive_phase = 1'b0;
  event drive_event;
  event sample_event;

  // DUT PORTS
  logic [19:0] adc_drive [4];
  logic [63:0] rec_data;
  logic rec_valid;
  logic rec_last;
  logic rec_ready = 1'b0;
  logic [15:0] s_axi_awaddr = '0;
  logic s_axi_awvalid = 1'b0;
  logic s_axi_awready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = '0;
  logic s_axi_wvalid = 1'b0;
  logic s_axi_wready;
  logic [1:0] s_axi_bresp;
  logic s_axi_bvalid;
  logic s_axi_bready = 1'b0;
  logic [15:0] s_axi_araddr = '0;
  logic s_axi_arvalid = 1'b0;
  logic s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic s_axi_rvalid;
  logic s_axi_rready = 1'b0;
  logic [80:0] snap_in = '0;
  logic [80:0] snap_out;
  logic [11:0] scan_out;

  rpk_top dut (
    .clk           (clk),
    .cfg_clk       (cfg_clk),
    .rst_n         (rst_n),
    .cfg_rst_n     (cfg_rst_n),
    .adc0_data     (adc_drive[0]),
    .adc1_data     (adc_drive[1]),
    .adc2_data     (adc_drive[2]),
    .adc3_data     (adc_drive[3]),
    .rec_data      (rec_data),
    .rec_valid     (rec_valid),
    .rec_last      (rec_last),
    .rec_ready     (rec_ready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awprot  (3'b000),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arprot  (3'b000),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .snap_in       (snap_in),
    .snap_out      (snap_out),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (12'd0),
    .scan_out      (scan_out)
  );

  // CONSTANTS
  localparam int OKAY = 0;
  localparam int SLVERR = 2;
  localparam int EITHER = -1;
  localparam int CODE_RING = 32768;
  localparam longint NEVER = 64'h1000_0000_0000_0000;
  localparam int RESET_CYCLES = 48;          // rst_n minimum length
  localparam int CFG_RESET_CYCLES = 8;       // cfg_rst_n minimum length, 4 cfg_clk cycles

  localparam logic [15:0] A_ID = 16'h8000;
  localparam logic [15:0] A_CTRL = 16'h8004;
  localparam logic [15:0] A_MODES = 16'h8008;
  localparam logic [15:0] A_CMD = 16'h800C;
  localparam logic [15:0] A_STATUS = 16'h8010;
  localparam logic [15:0] A_DROP = 16'h8014;

  localparam int T_TOP = 0;
  localparam int T_CHAN = 1;
  localparam int T_WINDOW = 2;
  localparam int T_UNMAPPED = 3;

  localparam int DMA_READY = 0;
  localparam int DMA_STOP = 1;
  localparam int DMA_RANDOM = 2;
  localparam int DMA_PULL = 3;
  localparam int DMA_PULL_LATE = 4;
  localparam int DMA_PULSE = 5;
  localparam int DMA_SCRIPT = 6;

  // RUN CONTROL
  string test_name = "workload";
  bit failed = 1'b0;
  bit passed = 1'b0;
  longint watchdog_cycles = 60000;

  function automatic longint local_cycle();
    return edge_count - g0;
  endfunction

  function automatic void fail(string message);
    if (!failed && !passed) begin
      failed = 1'b1;
      $display("BENCH FAIL cycle %0d (clk edge %0d, %0.1f ns): %s", local_cycle(), edge_count, $realtime, message);
      $finish;
    end
  endfunction

  function automatic void note(string message);
    $display("[%0d] %s", local_cycle(), message);
  endfunction

  // PSEUDO-RANDOM NUMBERS
  function automatic int unsigned next_random(inout int unsigned state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  int unsigned bench_seed = 32'h1234_5678;

  function automatic int bench_random(int range);
    int unsigned r;
    r = next_random(bench_seed);
    return int'(r % unsigned'(range));
  endfunction

  // CHANNEL ARITHMETIC TABLES
  int quarter_sine [256];
  int coefficient [7:11][1:11];
  int hb_coeffs = 9;

  function automatic void build_tables();
    int table7 [7] = '{5156, -1567, 778, -412, 208, -92, 30};
    int table8 [8] = '{5170, -1606, 835, -476, 270, -143, 67, -24};
    int table9 [9] = '{5179, -1633, 875, -525, 320, -190, 105, -52, 20};
    int table10 [10] = '{5186, -1653, 905, -562, 361, -229, 140, -80, 41, -17};
    int table11 [11] = '{5191, -1667, 928, -591, 393, -262, 171, -108, 63, -34, 15};
    for (int i = 0; i < 256; i++)
      quarter_sine[i] = int'($floor(255.0 * $sin(3.14159265358979323846 * (real'(i) + 0.5) / 512.0) + 0.5));
    for (int k = 7; k <= 11; k++)
      for (int j = 1; j <= 11; j++)
        coefficient[k][j] = 0;
    for (int j = 1; j <= 7; j++) coefficient[7][j] = table7[j - 1];
    for (int j = 1; j <= 8; j++) coefficient[8][j] = table8[j - 1];
    for (int j = 1; j <= 9; j++) coefficient[9][j] = table9[j - 1];
    for (int j = 1; j <= 10; j++) coefficient[10][j] = table10[j - 1];
    for (int j = 1; j <= 11; j++) coefficient[11][j] = table11[j - 1];
  endfunction

  function automatic int sine_of(int k);
    int quadrant = (k >> 8) & 3;
    int index = k & 255;
    case (quadrant)
      0: return quarter_sine[index];
      1: return quarter_sine[255 - index];
      2: return -quarter_sine[index];
      default: return -quarter_sine[255 - index];
    endcase
  endfunction

  function automatic int saturate(int value, int low, int high);
    if (value < low) return low;
    if (value > high) return high;
    return value;
  endfunction

  function automatic int magnitude(int value);
    return (value < 0) ? -value : value;
  endfunction

  // RECORDS
  class record_t;
    int seq;                        // records opened since reset
    int first_instant;
    int last_instant;
    longint open_cycle;             // clk edge of the opening evaluation
    longint end_cycle;              // clk edge of the last instant's evaluation
    longint commit_cycle;           // clk edge of the word 63 bank write
    bit [3:0] bands;
    bit [3:0] wide;
    int bits_per_instant;
    int per_word;
    int instants;
    int word_fill;
    int slot_position;
    logic [63:0] words [64];
    bit dropped;
    bit maybe;                      // may have been dropped or flushed
    bit maybe_counts;               // resolving it changes the expected DROP_COUNT
    bit flush_hold;
    bit flush_hold_sure;
    int slot;
    function new();
      for (int i = 0; i < 64; i++) words[i] = '0;
      dropped = 1'b0;
      maybe = 1'b0;
      maybe_counts = 1'b0;
      flush_hold = 1'b0;
      flush_hold_sure = 1'b0;
      slot = -1;
      instants = 0;
      word_fill = 0;
      slot_position = 0;
      commit_cycle = NEVER;
    endfunction
  endclass

  // MODEL STATE
  longint g0 = 0;                         // clk edge of cycle 0
  bit core_in_reset = 1'b1;
  longint core_assert_cycle = 0;          // first clk edge at which the core is in reset
  longint core_release_cycle = NEVER;
  bit core_assert_pending = 1'b0;
  longint cfg_reset_from = 0;             // cfg logic in reset from this edge up to cfg_reset_to - 1
  longint cfg_reset_to = NEVER;

  bit rec_en;
  bit [7:0] band_modes;
  int drop_low;
  int drop_high;
  logic [31:0] nco_fcw [4];
  logic [31:0] agc_ctrl [4];
  logic [31:0] agc_limits [4];
  int agc_t2_count [4];
  int gain [4];
  int gain_previous [4];
  longint gain_change_cycle [4];
  int k2 [4];
  int k2_previous [4];
  logic [31:0] phase [4];
  int mix_i0 [4][64];
  int mix_q0 [4][64];
  int mix_i1 [4][64];
  int mix_q1 [4][64];
  int code_ring [4][CODE_RING];
  bit band_enable [4];
  bit hold [4];
  int last_low [4];
  int agc_count [4];
  int histogram [4][16];
  bit agc_pending [4];
  int agc_pending_gain [4];
  int agc_pending_k2 [4];
  int agc_above [4];
  bit agc_done [4];
  longint agc_status_change_cycle [4];
  int agc_above_previous [4];
  bit agc_done_previous [4];

  bit in_record;
  record_t current;
  record_t last_closed;
  int seq_count;
  int alloc_count;
  bit slots_uncertain;
  bit slot_pointer_sure;                  // alloc_count follows the grant pointer
  record_t stream [$];
  longint front_base;
  longint accepted;
  longint accepted_ring [64];
  longint committed_low_ring [64];

  logic [63:0] memory_image [4096];
  logic [7:0] memory_known [4096];

  typedef struct {
    longint cycle;
    int kind;
    int channel;
    int index;
    logic [31:0] data;
  } effect_t;
  effect_t effects [$];

  localparam int E_CTRL = 0;
  localparam int E_MODES = 1;
  localparam int E_FLUSH = 2;
  localparam int E_DROP = 3;
  localparam int E_CHAN = 4;

  // statistics
  int records_delivered;
  int first_sample_instant;
  int last_sample_instant;
  longint sample_bits;
  int read_latency_max;
  int backlog_max;
  longint backlog_check_from;
  int backlog_limit;
  bit latency_pending;
  longint last_accept_cycle;

  // band latency measurement
  bit measure_band_latency;
  int band_latency_spread;
  string deferred_mismatch = "";
  logic [63:0] port_words [64];

  // fetch latency measurement
  record_t fetch_target;
  longint fetch_offer [64];               // clk edge of the cycle in which each word is first offered
  longint fetch_accept [64];
  bit fetch_ready_low;

  function automatic void model_reset();
    rec_en = 1'b0;
    band_modes = 8'h00;
    drop_low = 0;
    drop_high = 0;
    for (int b = 0; b < 4; b++) begin
      nco_fcw[b] = 32'd0;
      agc_ctrl[b] = 32'h0000_0081;
      agc_limits[b] = 32'h00F6_0052;
      agc_t2_count[b] = 2731;
      gain[b] = 16;
      gain_previous[b] = 16;
      gain_change_cycle[b] = -1000;
      k2[b] = 3;
      k2_previous[b] = 3;
      phase[b] = 32'd0;
      band_enable[b] = 1'b0;
      hold[b] = 1'b0;
      last_low[b] = 0;
      agc_count[b] = 0;
      for (int i = 0; i < 16; i++) histogram[b][i] = 0;
      agc_pending[b] = 1'b0;
      agc_above[b] = 0;
      agc_done[b] = 1'b0;
      agc_above_previous[b] = 0;
      agc_done_previous[b] = 1'b0;
      agc_status_change_cycle[b] = -1000;
    end
    in_record = 1'b0;
    current = null;
    last_closed = null;
    seq_count = 0;
    alloc_count = 0;
    slots_uncertain = 1'b0;
    slot_pointer_sure = 1'b1;
    stream.delete();
    front_base = accepted;
    for (int i = 0; i < 64; i++) begin
      accepted_ring[i] = accepted;
      committed_low_ring[i] = accepted;
    end
    effects.delete();
    port_index = 0;
    port_holding = 1'b0;
    latency_pending = 1'b0;
  endfunction

  // READ ENGINE BOUNDS
  // Reads are issued in order with 8 credits, so the words issued lie between the words committed and the words
  // accepted plus 8. The lower bound lags a few cycles for the issue pipeline and the conflict reorder.
  function automatic longint committed_words_high(longint cycle);
    longint words = front_base;
    for (int i = 0; i < stream.size(); i++) begin
      if (cycle < stream[i].commit_cycle) break;
      words += 64;
    end
    return words;
  endfunction

  function automatic longint committed_words_low(longint cycle);
    longint words = front_base;
    for (int i = 0; i < stream.size(); i++) begin
      if (cycle < stream[i].commit_cycle + 1) break;
      if (!stream[i].maybe) words += 64;
    end
    return words;
  endfunction

  function automatic longint issued_high(longint cycle);
    longint limit = accepted + 8;
    longint words = committed_words_high(cycle);
    return (words < limit) ? words : limit;
  endfunction

  function automatic longint issued_low(longint cycle);
    longint words = committed_low_ring[(cycle - 4) & 63];
    longint limit = accepted_ring[(cycle - 5) & 63] + 8;
    return (words < limit) ? words : limit;
  endfunction

  function automatic void cap_committed_ring();
    longint now_low = committed_words_low(edge_count);
    for (int i = 0; i < 64; i++)
      if (committed_low_ring[i] > now_low) committed_low_ring[i] = now_low;
  endfunction

  typedef struct {
    int low [7];
    int high [7];
  } status_bounds_t;

  localparam int S_IDLE = 0;
  localparam int S_FLUSH = 1;
  localparam int S_OPEN = 2;
  localparam int S_BUSY = 3;
  localparam int S_COMMITTED = 4;
  localparam int S_SLOTS = 5;
  localparam int S_SEQUENCE = 6;

  function automatic status_bounds_t status_now(longint cycle);
    status_bounds_t s;
    longint high_issue = issued_high(cycle);
    longint low_issue = issued_low(cycle);
    longint before_low = front_base;
    longint before_high = front_base;
    int open_low = 0;
    int open_high = 0;
    for (int f = 0; f < 7; f++) begin
      s.low[f] = 0;
      s.high[f] = 0;
    end
    for (int i = 0; i < stream.size(); i++) begin
      record_t r = stream[i];
      bit started_sure = before_high < low_issue;
      bit started_maybe = before_low < high_issue;
      bit last_sure = before_high + 63 < low_issue;
      bit last_maybe = before_low + 63 < high_issue;
      bit committed_sure = cycle >= r.commit_cycle + 1;
      bit committed_maybe = cycle >= r.commit_cycle;
      if (!last_sure) s.high[S_SLOTS]++;
      if (!r.maybe && !last_maybe) s.low[S_SLOTS]++;
      if (!r.maybe && committed_sure && !started_maybe) s.low[S_COMMITTED]++;
      if (committed_maybe && !started_sure) s.high[S_COMMITTED]++;
      if (r.flush_hold_sure) s.low[S_FLUSH] = 1;
      if (r.flush_hold) s.high[S_FLUSH] = 1;
      if (i == 0) begin
        s.low[S_BUSY] = (started_sure || accepted > front_base) ? 1 : 0;
        s.high[S_BUSY] = (started_maybe || accepted > front_base) ? 1 : 0;
      end
      if (!r.maybe) before_low += 64;
      before_high += 64;
    end
    if (in_record) begin
      open_high = 1;
      open_low = current.dropped ? 0 : 1;
    end
    if (last_closed != null && cycle <= last_closed.end_cycle + 3) open_high = 1;
    s.low[S_OPEN] = open_low;
    s.high[S_OPEN] = open_high;
    s.low[S_IDLE] = (!rec_en && open_high == 0 && s.high[S_COMMITTED] == 0 && s.high[S_BUSY] == 0) ? 1 : 0;
    s.high[S_IDLE] = (!rec_en && open_low == 0 && s.low[S_COMMITTED] == 0 && s.low[S_BUSY] == 0) ? 1 : 0;
    s.low[S_SEQUENCE] = seq_count & 255;
    s.high[S_SEQUENCE] = seq_count & 255;
    return s;
  endfunction

  // 2 when a record surely holds the slot, 1 when one may, 0 when it is free
  function automatic int slot_state(longint cycle, int slot);
    longint high_issue = issued_high(cycle);
    longint low_issue = issued_low(cycle);
    longint before_low = front_base;
    longint before_high = front_base;
    int state = 0;
    for (int i = 0; i < stream.size(); i++) begin
      record_t r = stream[i];
      bit last_sure = before_high + 63 < low_issue;
      bit last_maybe = before_low + 63 < high_issue;
      if (r.slot == slot) begin
        if (!r.maybe && !last_maybe) state = 2;
        else if (!last_sure && state == 0) state = 1;
      end
      if (!r.maybe) before_low += 64;
      before_high += 64;
    end
    return state;
  endfunction

  // CHANNEL MODEL
  function automatic void channel_cycle(int b, int n, logic [19:0] pair);
    int x0 = int'($signed(pair[9:0]));
    int x1 = int'($signed(pair[19:10]));
    logic [31:0] phi0 = phase[b];
    logic [31:0] phi1 = phase[b] + nco_fcw[b];
    int k0 = int'(phi0[31:22]);
    int k1 = int'(phi1[31:22]);
    int slot = n & 63;
    mix_i0[b][slot] = (x0 * sine_of((k0 + 256) & 1023)) >>> 6;
    mix_q0[b][slot] = (-(x0 * sine_of(k0))) >>> 6;
    mix_i1[b][slot] = (x1 * sine_of((k1 + 256) & 1023)) >>> 6;
    mix_q1[b][slot] = (-(x1 * sine_of(k1))) >>> 6;
    phase[b] = phase[b] + (nco_fcw[b] << 1);
  endfunction

  function automatic int halfband(int b, int n, bit q_rail);
    int k = hb_coeffs;
    int acc;
    int center = (n + 1 - k) & 63;
    acc = 8192 * (q_rail ? mix_q0[b][center] : mix_i0[b][center]);
    for (int j = 1; j <= k; j++) begin
      int late = (n - k + j) & 63;
      int early = (n - k + 1 - j) & 63;
      if (q_rail) acc += coefficient[k][j] * (mix_q1[b][late] + mix_q1[b][early]);
      else acc += coefficient[k][j] * (mix_i1[b][late] + mix_i1[b][early]);
    end
    return saturate(acc >>> 14, -2048, 2047);
  endfunction

  function automatic void agc_window_end(int b);
    int level = int'(agc_ctrl[b][7:4]);
    int above = 0;
    int tail;
    int new_gain = gain[b];
    int new_k2 = 15;
    int step = gain[b] >> 4;
    int low = int'(agc_limits[b][13:0]);
    int high = int'(agc_limits[b][29:16]);
    if (step < 1) step = 1;
    for (int i = level; i < 16; i++) above += histogram[b][i];
    if (agc_ctrl[b][0]) begin
      if (above > high) new_gain = gain[b] - step;
      else if (above < low) new_gain = gain[b] + step;
      new_gain = saturate(new_gain, 1, 1023);
    end
    tail = 0;
    for (int k = 15; k >= 1; k--) begin
      tail += histogram[b][k];
      if (tail <= agc_t2_count[b]) new_k2 = k;
    end
    agc_above_previous[b] = agc_above[b];
    agc_done_previous[b] = agc_done[b];
    agc_status_change_cycle[b] = edge_count;
    agc_above[b] = above;
    agc_done[b] = 1'b1;
    agc_pending[b] = 1'b1;
    agc_pending_gain[b] = new_gain;
    agc_pending_k2[b] = new_k2;
    for (int i = 0; i < 16; i++) histogram[b][i] = 0;
  endfunction

  function automatic void channel_instant(int b, int n);
    int hb_i = halfband(b, n, 1'b0);
    int hb_q = halfband(b, n, 1'b1);
    bit valid = band_enable[b] && (last_low[b] <= n - 2 * hb_coeffs);
    int g_i;
    int g_q;
    int code;
    if (valid && agc_pending[b] && (agc_count[b] % 4096) == 16) begin
      gain_previous[b] = gain[b];
      k2_previous[b] = k2[b];
      gain_change_cycle[b] = edge_count;
      gain[b] = agc_pending_gain[b];
      k2[b] = agc_pending_k2[b];
      agc_pending[b] = 1'b0;
    end
    g_i = saturate((hb_i * gain[b]) >>> 6, -511, 511);
    g_q = saturate((hb_q * gain[b]) >>> 6, -511, 511);
    code = (saturate(g_i >>> 5, -8, 7) & 15)
         | ((saturate(g_q >>> 5, -8, 7) & 15) << 4)
         | (((g_i < 0) ? 2 : 0) | ((magnitude(g_i) >= 32 * k2[b]) ? 1 : 0)) << 8
         | (((g_q < 0) ? 2 : 0) | ((magnitude(g_q) >= 32 * k2[b]) ? 1 : 0)) << 10;
    code_ring[b][n % CODE_RING] = code;
    if (valid) begin
      histogram[b][magnitude(g_i) >> 5]++;
      histogram[b][magnitude(g_q) >> 5]++;
      agc_count[b]++;
      if ((agc_count[b] % 4096) == 0) agc_window_end(b);
    end
  endfunction

  // PACKER MODEL
  function automatic void place_instant(record_t r, int n);
    int offset = r.slot_position * r.bits_per_instant;
    int word = 1 + r.word_fill;
    for (int b = 0; b < 4; b++) begin
      if (r.bands[b]) begin
        int code = code_ring[b][n % CODE_RING];
        if (r.wide[b]) begin
          r.words[word][offset +: 4] = code[3:0];
          r.words[word][offset + 4 +: 4] = code[7:4];
          offset += 8;
        end else begin
          r.words[word][offset +: 2] = code[9:8];
          r.words[word][offset + 2 +: 2] = code[11:10];
          offset += 4;
        end
      end
    end
    r.slot_position++;
    r.instants++;
    if (r.slot_position == r.per_word) begin
      r.slot_position = 0;
      r.word_fill++;
    end
  endfunction

  function automatic void mark_slot_unknown(int slot);
    for (int w = 0; w < 64; w++) memory_known[64 * slot + w] = 8'h00;
  endfunction

  function automatic void open_record(int n, bit [3:0] eligible);
    record_t r = new();
    status_bounds_t s = status_now(edge_count);
    bit full_sure;
    bit full_maybe;
    r.seq = seq_count;
    seq_count++;
    r.first_instant = n;
    r.open_cycle = edge_count;
    r.bands = eligible;
    r.bits_per_instant = 0;
    for (int b = 0; b < 4; b++) begin
      r.wide[b] = band_modes[2 * b + 1];
      if (eligible[b]) r.bits_per_instant += r.wide[b] ? 8 : 4;
    end
    r.per_word = 64 / r.bits_per_instant;
    r.last_instant = n + 63 * r.per_word - 1;
    r.end_cycle = edge_count + 63 * r.per_word - 1;
    r.words[0][47:0] = 48'(n);
    for (int b = 0; b < 4; b++) begin
      r.words[0][48 + 2 * b] = eligible[b];
      r.words[0][49 + 2 * b] = eligible[b] & r.wide[b];
    end
    r.words[0][63:56] = 8'(r.seq);

    // Slots are granted in order, so after a flush the next slot can be in use while others are free.
    if (slot_pointer_sure) begin
      int state = slot_state(edge_count, alloc_count % 64);
      full_sure = state == 2;
      full_maybe = state >= 1;
    end else begin
      full_sure = s.low[S_SLOTS] >= 64;
      full_maybe = s.high[S_SLOTS] >= 64;
    end
    if (full_sure) begin
      r.dropped = 1'b1;
      drop_low++;
      drop_high++;
    end else begin
      if (full_maybe) begin
        r.maybe = 1'b1;
        r.maybe_counts = 1'b1;
        drop_high++;
        slots_uncertain = 1'b1;
        slot_pointer_sure = 1'b0;
      end
      r.slot = alloc_count % 64;
      alloc_count++;
      mark_slot_unknown(r.slot);
      stream.push_back(r);
    end
    current = r;
    in_record = 1'b1;
  endfunction

  function automatic void close_record(record_t r);
    r.commit_cycle = r.end_cycle + 3;
    if (!r.dropped) begin
      if (!r.maybe && !slots_uncertain) begin
        for (int w = 0; w < 64; w++) begin
          memory_image[64 * r.slot + w] = r.words[w];
          memory_known[64 * r.slot + w] = 8'hFF;
        end
      end
    end
    last_closed = r;
    in_record = 1'b0;
  endfunction

  function automatic void drop_open_record(record_t r);
    if (r.dropped) return;
    if (!(r.maybe && r.maybe_counts)) drop_high++;
    drop_low++;
    if (r.slot >= 0) alloc_count--;
    r.dropped = 1'b1;
    r.maybe = 1'b0;
    r.maybe_counts = 1'b0;
    for (int i = 0; i < stream.size(); i++) begin
      if (stream[i] == r) begin
        stream.delete(i);
        break;
      end
    end
    cap_committed_ring();
    if (r.slot >= 0) mark_slot_unknown(r.slot);
    slots_uncertain = 1'b1;
  endfunction

  function automatic void flush_buffer(longint cycle);
    longint high_issue = issued_high(cycle);
    longint low_issue = issued_low(cycle);
    longint before_low = front_base;
    longint before_high = front_base;
    record_t kept [$];
    for (int i = 0; i < stream.size(); i++) begin
      record_t r = stream[i];
      bit started_sure = before_high < low_issue;
      bit started_maybe = before_low < high_issue;
      bit keep = 1'b1;
      if (cycle >= r.commit_cycle) begin
        if (started_sure) begin
          r.flush_hold = 1'b1;
          r.flush_hold_sure = 1'b1;
        end else if (started_maybe) begin
          r.flush_hold = 1'b1;
          r.maybe = 1'b1;
        end else if (!r.maybe) begin
          keep = 1'b0;
        end else begin
          r.maybe = 1'b1;
        end
      end
      if (!r.maybe || !keep) begin
        if (keep) before_low += 64;
      end
      if (keep) begin
        before_high += 64;
        kept.push_back(r);
      end
    end
    stream = kept;
    cap_committed_ring();
  endfunction

  function automatic void apply_effect(effect_t e);
    case (e.kind)
      E_CTRL: rec_en = e.data[0];
      E_MODES: band_modes = e.data[7:0];
      E_FLUSH: if (e.data[0]) flush_buffer(edge_count);
      E_DROP: begin
        drop_low = 0;
        drop_high = 0;
        for (int i = 0; i < stream.size(); i++) stream[i].maybe_counts = 1'b0;
      end
      E_CHAN: begin
        int b = e.channel;
        case (e.index)
          0: nco_fcw[b] = e.data;
          1: agc_ctrl[b] = e.data & 32'h0000_00F1;
          2: if (!band_enable[b]) gain[b] = (e.data[9:0] == 0) ? 1 : int'(e.data[9:0]);
          3: agc_limits[b] = e.data & 32'h3FFF_3FFF;
          4: begin
            agc_t2_count[b] = int'(e.data[13:0]);
            if (!band_enable[b]) k2[b] = (e.data[19:16] == 0) ? 1 : int'(e.data[19:16]);
          end
          default: ;
        endcase
      end
      default: ;
    endcase
  endfunction

  function automatic void model_cycle();
    int n = int'(edge_count - g0);
    bit [7:0] modes_before = band_modes;
    bit [3:0] eligible;
    effect_t remaining [$];
    record_t evaluated;
    record_t aborted;

    // register effects
    for (int i = 0; i < effects.size(); i++) begin
      if (effects[i].cycle == edge_count) apply_effect(effects[i]);
      else remaining.push_back(effects[i]);
    end
    effects = remaining;

    // band enable
    for (int b = 0; b < 4; b++) begin
      bit enable_now = modes_before[2 * b] | hold[b];
      if (band_enable[b] && !enable_now) begin
        agc_count[b] = 0;
        for (int i = 0; i < 16; i++) histogram[b][i] = 0;
        agc_pending[b] = 1'b0;
      end
      if (!band_enable[b] && enable_now) begin
        if (agc_done[b]) begin
          agc_done_previous[b] = 1'b1;
          agc_above_previous[b] = agc_above[b];
          agc_status_change_cycle[b] = edge_count;
        end
        agc_done[b] = 1'b0;
      end
      band_enable[b] = enable_now;
      if (!enable_now) last_low[b] = n;
    end

    // channels
    for (int b = 0; b < 4; b++) begin
      channel_cycle(b, n, adc_drive[b]);
      channel_instant(b, n);
    end

    // record enable cleared; a record whose last instant is evaluated with REC_EN at 1 is complete, and a record
    // dropped here ends at once, so the next instant is a boundary
    aborted = null;
    if (!rec_en && in_record && edge_count > current.open_cycle) begin
      aborted = current;
      drop_open_record(current);
      in_record = 1'b0;
    end

    // packer
    evaluated = null;
    if (n >= 13) begin
      int instant = n - 13;
      if (!in_record) begin
        // A band joins only if band_enable has been high up to this cycle, so that its later instants stay valid.
        eligible = 4'b0000;
        for (int b = 0; b < 4; b++)
          eligible[b] = band_modes[2 * b] && (last_low[b] <= instant - 2 * hb_coeffs);
        if (rec_en && eligible != 4'b0000) open_record(instant, eligible);
      end
      if (in_record) begin
        evaluated = current;
        place_instant(current, instant);
        if (current.instants == 63 * current.per_word) close_record(current);
      end
    end
    // band_enable stays high for one cycle after a record that holds the band, dropped ones included
    for (int b = 0; b < 4; b++)
      hold[b] = ((evaluated != null) && evaluated.bands[b]) || ((aborted != null) && aborted.bands[b]);
  endfunction

  // RESET TRACKING
  function automatic void reset_transitions();
    if (core_assert_pending && edge_count >= core_assert_cycle) begin
      core_assert_pending = 1'b0;
      core_in_reset = 1'b1;
      model_reset();
    end
    if (core_in_reset && edge_count >= core_release_cycle) core_in_reset = 1'b0;
  endfunction

  // RECORD PORT SCOREBOARD
  int port_index;
  bit port_holding;
  logic [63:0] port_held_data;
  bit port_held_last;
  longint port_offer_cycle;
  record_t port_record;
  int dma_mode = DMA_READY;
  int dma_percent = 100;
  int dma_gap = 4;
  int dma_gap_counter = 0;
  int dma_stall_word = -1;
  bit dma_previous_valid = 1'b0;
  longint script_from = NEVER;            // DMA_SCRIPT holds rec_ready high in these cycles
  longint script_to = NEVER;

  function automatic void resolve_skipped(record_t r);
    if (r.maybe_counts) drop_low++;
    r.dropped = 1'b1;
  endfunction

  function automatic void accept_header(logic [63:0] word);
    int got_seq = int'(word[63:56]);
    while (stream.size() > 0 && stream[0].maybe && (stream[0].seq & 255) != got_seq) begin
      resolve_skipped(stream[0]);
      void'(stream.pop_front());
      cap_committed_ring();
    end
    if (stream.size() == 0) begin
      fail($sformatf("record port delivered header 0x%016h but no record is committed", word));
      return;
    end
    port_record = stream[0];
    if ((port_record.seq & 255) != got_seq)
      fail($sformatf("header sequence %0d, expected record %0d (header 0x%016h, expected 0x%016h)",
                     got_seq, port_record.seq & 255, word, port_record.words[0]));
    if (port_offer_cycle < port_record.commit_cycle + 5)
      fail($sformatf("record %0d (header 0x%016h, expected 0x%016h) offered at edge %0d, before its commit at edge %0d",
                     port_record.seq, word, port_record.words[0], port_offer_cycle, port_record.commit_cycle));
    if (port_record.maybe) begin
      if (port_record.maybe_counts) drop_high--;
      port_record.maybe = 1'b0;
      port_record.maybe_counts = 1'b0;
    end
  endfunction

  function automatic string decode_difference(record_t r, int index, logic [63:0] got);
    logic [63:0] expected = r.words[index];
    string text = "";
    if (index == 0) return $sformatf("header got 0x%016h expected 0x%016h", got, expected);
    for (int j = 0; j < r.per_word; j++) begin
      int offset = j * r.bits_per_instant;
      int instant = r.first_instant + (index - 1) * r.per_word + j;
      for (int b = 0; b < 4; b++) begin
        if (r.bands[b]) begin
          int width = r.wide[b] ? 4 : 2;
          logic [3:0] gi = (got >> offset) & ((1 << width) - 1);
          logic [3:0] gq = (got >> (offset + width)) & ((1 << width) - 1);
          logic [3:0] ei = (expected >> offset) & ((1 << width) - 1);
          logic [3:0] eq = (expected >> (offset + width)) & ((1 << width) - 1);
          if (gi != ei || gq != eq)
            text = {text, $sformatf(" instant %0d band %0d (I,Q) got %0d,%0d expected %0d,%0d;", instant, b, gi, gq, ei, eq)};
          offset += 2 * width;
        end
      end
    end
    if (text == "") text = " padding bits differ;";
    return $sformatf("record %0d word %0d got 0x%016h expected 0x%016h:%s", r.seq, index, got, expected, text);
  endfunction

  function automatic void accept_word(logic [63:0] word, bit last);
    if (port_index == 0) accept_header(word);
    if (failed) return;
    port_words[port_index] = word;
    if (word !== port_record.words[port_index]) begin
      if (!measure_band_latency) fail(decode_difference(port_record, port_index, word));
      else if (deferred_mismatch == "") deferred_mismatch = decode_difference(port_record, port_index, word);
    end
    if (last != (port_index == 63))
      fail($sformatf("rec_last is %0d on word %0d of record %0d", last, port_index, port_record.seq));
    port_index++;
    accepted++;
    if (port_index == 64) begin
      int band_bits = 63 * port_record.per_word * port_record.bits_per_instant;
      if (measure_band_latency) begin
        measure_record_latency(port_record);
        if (deferred_mismatch != "") begin
          $display("FIGURE band_latency_spread %0d", band_latency_spread);
          fail(deferred_mismatch);
          return;
        end
      end
      if (records_delivered == 0) first_sample_instant = port_record.first_instant;
      last_sample_instant = port_record.last_instant;
      sample_bits += band_bits;
      records_delivered++;
      void'(stream.pop_front());
      front_base += 64;
      port_index = 0;
    end
  endfunction

  // delivered codes of one band at one instant of a record
  function automatic int delivered_code(record_t r, int b, int instant);
    int position = instant - r.first_instant;
    int word = 1 + position / r.per_word;
    int offset = (position % r.per_word) * r.bits_per_instant;
    for (int k = 0; k < b; k++) if (r.bands[k]) offset += r.wide[k] ? 8 : 4;
    if (r.wide[b]) return int'(port_words[word][offset +: 8]);
    return int'(port_words[word][offset +: 4]);
  endfunction

  // Each band's data is matched against the model at instant shifts of -3 to 3. A band whose data belongs to
  // ADC pairs s cycles later than the header claims has s cycles less latency to its bank write.
  function automatic void measure_record_latency(record_t r);
    int shift;
    int low = 99;
    int high = -99;
    for (int b = 0; b < 4; b++) begin
      if (!r.bands[b]) continue;
      shift = 99;
      for (int s = -3; s <= 3 && shift == 99; s++) begin
        bit match;
        int model_code;
        match = 1'b1;
        for (int n = r.first_instant; n <= r.last_instant && match; n++) begin
          model_code = code_ring[b][(n + s) % CODE_RING];
          if (r.wide[b]) match = (delivered_code(r, b, n) == (model_code & 255));
          else match = (delivered_code(r, b, n) == ((model_code >> 8) & 15));
        end
        if (match) shift = s;
      end
      if (shift == 99) begin
        low = -50;
        high = 50;
      end else begin
        if (-shift < low) low = -shift;
        if (-shift > high) high = -shift;
      end
    end
    if (high - low > band_latency_spread) band_latency_spread = high - low;
  endfunction

  function automatic int backlog_now();
    int count = 0;
    for (int i = 0; i < stream.size(); i++)
      if (edge_count >= stream[i].commit_cycle + 1 && !stream[i].maybe) count++;
    return count;
  endfunction

  // record of the word at the port, the next in the stream before its header is accepted
  function automatic record_t port_owner();
    if (port_index != 0) return port_record;
    if (stream.size() > 0) return stream[0];
    return null;
  endfunction

  function automatic void port_cycle();
    bit valid = rec_valid;
    bit handshake = rec_valid && rec_ready;
    bit waiting = 1'b0;
    longint surely_issued;
    if (core_in_reset) begin
      if (edge_count >= core_assert_cycle && valid === 1'b1) fail("rec_valid is high while rst_n holds the core in reset");
      port_holding = 1'b0;
      dma_previous_valid = 1'b0;
      return;
    end

    // hold rule
    if (port_holding) begin
      if (!valid) fail($sformatf("rec_valid fell before word %0d was accepted", port_index));
      else if (rec_data !== port_held_data || rec_last !== port_held_last)
        fail($sformatf("rec_data changed from 0x%016h to 0x%016h before it was accepted", port_held_data, rec_data));
    end else if (valid) begin
      port_offer_cycle = edge_count;
    end

    // fetch latency
    if (fetch_target != null && port_owner() == fetch_target) begin
      if (valid && !port_holding) fetch_offer[port_index] = edge_count;
      if (handshake) fetch_accept[port_index] = edge_count;
      if (!rec_ready) fetch_ready_low = 1'b1;
    end

    // ready to valid
    if (latency_pending && valid) begin
      int latency = int'(edge_count - last_accept_cycle);
      if (latency > read_latency_max) read_latency_max = latency;
      latency_pending = 1'b0;
    end

    // liveness
    surely_issued = issued_low(edge_count - 5);
    if (!valid && surely_issued > accepted && edge_count > core_release_cycle + 16)
      fail($sformatf("rec_valid is low although word %0d was issued at least 5 cycles ago", accepted));

    if (valid === 1'bx) fail("rec_valid is unknown");
    if (handshake) begin
      accept_word(rec_data, rec_last);
      latency_pending = 1'b1;
      last_accept_cycle = edge_count;
    end
    port_holding = valid && !handshake;
    port_held_data = rec_data;
    port_held_last = rec_last;
    dma_previous_valid = valid;
    accepted_ring[edge_count & 63] = accepted;
    committed_low_ring[edge_count & 63] = committed_words_low(edge_count);

    if (edge_count >= backlog_check_from) begin
      int backlog = backlog_now();
      if (backlog > backlog_max) backlog_max = backlog;
      if (backlog_limit > 0 && backlog > backlog_limit)
        fail($sformatf("%0d committed records wait at the record port, more than %0d", backlog, backlog_limit));
    end
  endfunction

  // SNAPSHOT BUS
  logic [80:0] snap_history [16];
  int unsigned snap_seed = 32'h0BAD_5EED;
  int snap_pattern = 0;
  int snap_latency_min = 99;
  int snap_latency_max = -1;
  int snap_traced = 0;
  longint snap_check_from = 6;

  logic [80:0] snap_value = '0;

  function automatic void snap_step();
    int unsigned a;
    int unsigned b;
    int unsigned c;
    a = next_random(snap_seed);
    b = next_random(snap_seed);
    c = next_random(snap_seed);
    case (snap_pattern)
      1: if (edge_count % 5 == 0) snap_value = {c[16:0], b, a};
      2: snap_value = 81'd1 << (edge_count % 81);
      3: snap_value = (edge_count[0]) ? {81{1'b1}} : {81{1'b0}};
      default: snap_value = {c[16:0], b, a};
    endcase
  endfunction

  function automatic void snapshot_cycle();
    logic [80:0] expected;
    bit unique_value;
    int latency;
    snap_history[edge_count & 15] = snap_in;
    if (edge_count < snap_check_from) return;
    expected = snap_history[(edge_count - 2) & 15];
    if (snap_out !== expected)
      fail($sformatf("snap_out 0x%021h, expected the value presented two cycles earlier 0x%021h", snap_out, expected));

    // latency, where the value is unique in the history
    unique_value = 1'b1;
    for (int d = 0; d <= 8; d++)
      if (d != 2 && snap_history[(edge_count - d) & 15] === expected) unique_value = 1'b0;
    if (!unique_value) return;
    latency = 99;
    for (int d = 8; d >= 0; d--)
      if (snap_out === snap_history[(edge_count - d) & 15]) latency = d;
    snap_traced++;
    if (latency < snap_latency_min) snap_latency_min = latency;
    if (latency > snap_latency_max) snap_latency_max = latency;
  endfunction

  // AXI SLAVE OUTPUTS DURING cfg_rst_n
  function automatic void cfg_reset_cycle();
    if (edge_count >= cfg_reset_from && edge_count < cfg_reset_to) begin
      if (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_arready !== 1'b0 ||
          s_axi_bvalid !== 1'b0 || s_axi_rvalid !== 1'b0)
        fail($sformatf("AXI ready or valid output high while cfg_rst_n holds the slave in reset (aw %b w %b ar %b b %b r %b)",
                       s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid));
    end
  endfunction

  // ADC STIMULUS
  int unsigned adc_seed [4];
  int adc_amplitude [4];
  bit adc_identical = 1'b0;
  int adc_impulse_period = 0;

  function automatic int adc_sample(int b);
    int unsigned r = next_random(adc_seed[b]);
    int value;
    if (adc_amplitude[b] == 0) return 0;
    value = int'(r % unsigned'(2 * adc_amplitude[b] + 1)) - adc_amplitude[b];
    if (adc_impulse_period > 0 && (edge_count % adc_impulse_period) == 0) value = (r[31]) ? -512 : 511;
    return saturate(value, -512, 511);
  endfunction

  // PER-CYCLE DRIVE AND SAMPLE
  function automatic void drive_cycle();
    for (int b = 0; b < 4; b++) begin
      int x0 = adc_sample(b);
      int x1 = adc_sample(b);
      adc_drive[b] = {x1[9:0], x0[9:0]};
    end
    if (adc_identical) for (int b = 1; b < 4; b++) adc_drive[b] = adc_drive[0];
    snap_step();
    snap_in = snap_value;
    case (dma_mode)
      DMA_READY: rec_ready = 1'b1;
      DMA_STOP: rec_ready = 1'b0;
      DMA_RANDOM: rec_ready = bench_random(100) < dma_percent;
      DMA_PULL: rec_ready = rec_valid;
      DMA_PULL_LATE: rec_ready = dma_previous_valid;
      DMA_PULSE: begin
        dma_gap_counter++;
        rec_ready = 1'b0;
        if (dma_gap_counter >= dma_gap) begin
          dma_gap_counter = 0;
          rec_ready = 1'b1;
          dma_gap = 1 + (dma_gap % 9);
        end
      end
      DMA_SCRIPT: rec_ready = edge_count >= script_from && edge_count <= script_to;
      default: rec_ready = 1'b0;
    endcase
    if (dma_stall_word >= 0 && port_index == dma_stall_word) rec_ready = 1'b0;
  endfunction

  function automatic void sample_cycle();
    reset_transitions();
    port_cycle();
    if (!core_in_reset) model_cycle();
    read_captures();
    snapshot_cycle();
    cfg_reset_cycle();
    if (edge_count > watchdog_cycles)
      fail($sformatf("watchdog: the run did not finish within %0d cycles", watchdog_cycles));
  endfunction

  always @(posedge clk) begin
    #(period_ns * 0.25);
    drive_cycle();
    in_drive_phase = 1'b1;
    -> drive_event;
    #(period_ns * 0.5);
    in_drive_phase = 1'b0;
    sample_cycle();
    -> sample_event;
  end

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      cfg_clk = ~cfg_clk;
      edge_count = edge_count + 1;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  // REGISTER MODEL FOR AXI ACCESSES
  typedef struct {
    int target;
    int response;           // OKAY, SLVERR or EITHER
    longint accept;
    int rise_min;
    int rise_max;
    int index;
  } access_t;

  function automatic int target_of(logic [15:0] address, output int channel, output int index);
    channel = 0;
    index = 0;
    if (!address[15]) begin
      index = int'(address[14:2]);
      return T_WINDOW;
    end
    if (address >= 16'h8000 && address <= 16'h8017) begin
      index = int'(address[4:2]);
      return T_TOP;
    end
    if (address >= 16'h8100 && address <= 16'h81FF) begin
      channel = int'(address[7:6]);
      index = int'(address[5:2]);
      return T_CHAN;
    end
    return T_UNMAPPED;
  endfunction

  function automatic bit core_reset_at(longint cycle);
    if (core_assert_pending && cycle >= core_assert_cycle) return 1'b1;
    if (core_in_reset && cycle < core_release_cycle) return 1'b1;
    return 1'b0;
  endfunction

  function automatic access_t write_accept(logic [15:0] address, logic [31:0] data, logic [3:0] strobe, longint a);
    access_t x;
    int channel;
    int index;
    effect_t e;
    x.accept = a;
    x.target = target_of(address, channel, index);
    x.index = index;
    x.response = OKAY;
    x.rise_min = 2;
    x.rise_max = 2;
    if (x.target == T_WINDOW) x.rise_max = 6;
    if (x.target == T_UNMAPPED) begin
      x.response = SLVERR;
      x.rise_max = 10;
    end
    if (core_reset_at(a)) begin
      x.response = SLVERR;
      x.rise_max = 16;
      return x;
    end
    if (x.target == T_UNMAPPED) return x;
    if (x.target == T_WINDOW) begin
      status_bounds_t s = status_now(edge_count);
      if (s.low[S_IDLE] == 1) x.response = OKAY;
      else if (s.high[S_IDLE] == 0) x.response = SLVERR;
      else x.response = EITHER;
      return x;
    end
    if (strobe != 4'hF) begin
      x.response = SLVERR;
      return x;
    end
    e.data = data;
    e.channel = channel;
    e.index = index;
    if (x.target == T_TOP) begin
      e.cycle = a + 1;
      case (index)
        1: e.kind = E_CTRL;
        2: e.kind = E_MODES;
        3: e.kind = E_FLUSH;
        5: e.kind = E_DROP;
        default: return x;
      endcase
    end else begin
      e.cycle = a + 3;
      e.kind = E_CHAN;
    end
    effects.push_back(e);
    return x;
  endfunction

  function automatic void window_write_apply(int index, logic [31:0] data, logic [3:0] strobe);
    int word = index >> 1;
    int half = index & 1;
    for (int i = 0; i < 4; i++) begin
      if (strobe[i]) begin
        memory_image[word][32 * half + 8 * i +: 8] = data[8 * i +: 8];
        memory_known[word][4 * half + i] = 1'b1;
      end
    end
  endfunction

  function automatic void window_write_unknown(int index);
    int word = index >> 1;
    int half = index & 1;
    for (int i = 0; i < 4; i++) memory_known[word][4 * half + i] = 1'b0;
  endfunction

  // read expectations, gathered over the cycles in which the block may sample the register
  class capture_t;
    int target;
    int channel;
    int index;
    longint last_cycle;
    logic [31:0] values [$];
    status_bounds_t bounds;
    bit have_bounds;
    int drop_low;
    int drop_high;
    function new();
      have_bounds = 1'b0;
      drop_low = 65535;
      drop_high = 0;
    endfunction
  endclass

  capture_t captures [$];

  function automatic void capture_now(capture_t c);
    if (core_in_reset) return;
    if (c.target == T_TOP) begin
      case (c.index)
        0: c.values.push_back(32'h5250_4B01);
        1: c.values.push_back({31'd0, rec_en});
        2: c.values.push_back({24'd0, band_modes});
        3: c.values.push_back(32'd0);
        4: begin
          status_bounds_t s = status_now(edge_count);
          if (!c.have_bounds) begin
            c.bounds = s;
            c.have_bounds = 1'b1;
          end else begin
            for (int f = 0; f < 7; f++) begin
              if (s.low[f] < c.bounds.low[f]) c.bounds.low[f] = s.low[f];
              if (s.high[f] > c.bounds.high[f]) c.bounds.high[f] = s.high[f];
            end
          end
        end
        5: begin
          if (drop_low < c.drop_low) c.drop_low = drop_low;
          if (drop_high > c.drop_high) c.drop_high = drop_high;
        end
        default: ;
      endcase
    end else if (c.target == T_CHAN) begin
      int b = c.channel;
      case (c.index)
        0: c.values.push_back(nco_fcw[b]);
        1: c.values.push_back(agc_ctrl[b]);
        2: begin
          c.values.push_back(32'(gain[b]));
          if (edge_count - gain_change_cycle[b] < 24) c.values.push_back(32'(gain_previous[b]));
        end
        3: c.values.push_back(agc_limits[b]);
        4: begin
          c.values.push_back(32'(agc_t2_count[b]) | (32'(k2[b]) << 16));
          if (edge_count - gain_change_cycle[b] < 24) c.values.push_back(32'(agc_t2_count[b]) | (32'(k2_previous[b]) << 16));
        end
        5: begin
          c.values.push_back(32'(agc_above[b]) | (32'(agc_done[b]) << 16));
          if (edge_count - agc_status_change_cycle[b] < 24)
            c.values.push_back(32'(agc_above_previous[b]) | (32'(agc_done_previous[b]) << 16));
        end
        6: c.values.push_back(32'h0000_0C00 | 32'(hb_coeffs));
        default: c.values.push_back(32'd0);
      endcase
    end
  endfunction

  function automatic void read_captures();
    capture_t kept [$];
    foreach (captures[i]) begin
      if (edge_count <= captures[i].last_cycle) capture_now(captures[i]);
      if (edge_count < captures[i].last_cycle) kept.push_back(captures[i]);
    end
    captures = kept;
  endfunction

  function automatic access_t read_accept(logic [15:0] address, longint a, output capture_t c);
    access_t x;
    int channel;
    int index;
    c = new();
    x.accept = a;
    x.target = target_of(address, channel, index);
    x.index = index;
    x.response = OKAY;
    c.target = x.target;
    c.channel = channel;
    c.index = index;
    x.rise_min = 2;
    x.rise_max = 2;
    if (x.target == T_CHAN) begin
      x.rise_min = 4;
      x.rise_max = 4;
    end
    if (x.target == T_WINDOW) x.rise_max = 10;
    if (x.target == T_UNMAPPED) begin
      x.response = SLVERR;
      x.rise_max = 10;
    end
    if (core_reset_at(a)) begin
      x.response = SLVERR;
      x.rise_max = 16;
      return x;
    end
    if (x.target == T_WINDOW) begin
      status_bounds_t s = status_now(edge_count);
      if (s.low[S_IDLE] == 1) x.response = OKAY;
      else if (s.high[S_IDLE] == 0) x.response = SLVERR;
      else x.response = EITHER;
      return x;
    end
    if (x.target == T_UNMAPPED) return x;
    c.last_cycle = (x.target == T_TOP) ? a + 1 : a + 3;
    capture_now(c);
    captures.push_back(c);
    return x;
  endfunction

  function automatic string status_text(logic [31:0] v);
    return $sformatf("IDLE %0d FLUSH_PENDING %0d RECORD_OPEN %0d READ_BUSY %0d COMMITTED %0d SLOTS_USED %0d NEXT_SEQUENCE %0d",
                     v[0], v[1], v[2], v[3], v[14:8], v[22:16], v[31:24]);
  endfunction

  function automatic string bounds_text(status_bounds_t s);
    string text = "";
    for (int f = 0; f < 7; f++) text = {text, $sformatf(" %0d..%0d", s.low[f], s.high[f])};
    return text;
  endfunction

  function automatic bit read_value_ok(capture_t c, logic [31:0] value, logic [15:0] address, output string why);
    why = "";
    if (c.target == T_WINDOW) begin
      int word = int'(address[14:3]);
      int half = int'(address[2]);
      for (int i = 0; i < 4; i++) begin
        if (memory_known[word][4 * half + i] && value[8 * i +: 8] !== memory_image[word][32 * half + 8 * i +: 8]) begin
          why = $sformatf("window word %0d half %0d reads 0x%08h, expected 0x%08h (known bytes %b)", word, half, value,
                          memory_image[word][32 * half +: 32], memory_known[word][4 * half +: 4]);
          return 1'b0;
        end
      end
      return 1'b1;
    end
    if (c.target == T_TOP && c.index == 4) begin
      int field [7];
      field[S_IDLE] = value[0];
      field[S_FLUSH] = value[1];
      field[S_OPEN] = value[2];
      field[S_BUSY] = value[3];
      field[S_COMMITTED] = value[14:8];
      field[S_SLOTS] = value[22:16];
      field[S_SEQUENCE] = value[31:24];
      if (value[7:4] != 0 || value[15] != 0 || value[23] != 0) begin
        why = $sformatf("STATUS reads 0x%08h with reserved bits set", value);
        return 1'b0;
      end
      for (int f = 0; f < 7; f++) begin
        if (field[f] < c.bounds.low[f] || field[f] > c.bounds.high[f]) begin
          why = $sformatf("STATUS reads 0x%08h (%s), expected field ranges%s", value, status_text(value), bounds_text(c.bounds));
          return 1'b0;
        end
      end
      return 1'b1;
    end
    if (c.target == T_TOP && c.index == 5) begin
      int low = (c.drop_low > 65535) ? 65535 : c.drop_low;
      int high = (c.drop_high > 65535) ? 65535 : c.drop_high;
      if (value[31:16] != 0 || int'(value[15:0]) < low || int'(value[15:0]) > high) begin
        why = $sformatf("DROP_COUNT reads %0d, expected %0d to %0d", value, low, high);
        return 1'b0;
      end
      return 1'b1;
    end
    foreach (c.values[i]) if (value === c.values[i]) return 1'b1;
    why = $sformatf("reads 0x%08h, expected 0x%08h", value, (c.values.size() > 0) ? c.values[0] : 32'hX);
    return 1'b0;
  endfunction

  // AXI4-LITE MASTER
  bit axi_abort = 1'b0;
  int axi_last_response;
  logic [31:0] axi_last_data;
  longint axi_last_accept;
  bit axi_checks = 1'b1;
  longint axi_last_rise;

  bit axi_start_now = 1'b0;

  task automatic wait_cfg_drive();
    if (in_drive_phase && (edge_count[0] == 1'b1 || axi_start_now)) begin
      axi_start_now = 1'b0;
      return;
    end
    do @(drive_event); while (edge_count[0] == 1'b0);
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(drive_event);
  endtask

  function automatic void check_response(string kind, logic [15:0] address, access_t x, int response, longint rise);
    longint reset_edge = core_assert_cycle;
    bit reset_inside = (reset_edge > x.accept) && (reset_edge <= rise + 2);
    if (!axi_checks) return;
    if (reset_inside) begin
      if (response != OKAY && response != SLVERR)
        fail($sformatf("%s 0x%04h answered %0d during rst_n", kind, address, response));
      if (rise > x.accept + 16) fail($sformatf("%s 0x%04h answered %0d cycles after acceptance", kind, address, rise - x.accept));
      return;
    end
    if (x.response != EITHER && response != x.response)
      fail($sformatf("%s 0x%04h accepted at edge %0d answered %s, expected %s", kind, address, x.accept,
                     (response == OKAY) ? "OKAY" : (response == SLVERR) ? "SLVERR" : $sformatf("%0d", response),
                     (x.response == OKAY) ? "OKAY" : "SLVERR"));
    if (x.target == T_WINDOW || x.target == T_UNMAPPED || x.rise_max == 16) begin
      if (rise - x.accept > x.rise_max || rise < x.accept)
        fail($sformatf("%s 0x%04h answered at edge a+%0d, expected by a+%0d", kind, address, rise - x.accept, x.rise_max));
    end else if (rise - x.accept != x.rise_max)
      fail($sformatf("%s 0x%04h answered at edge a+%0d, expected a+%0d", kind, address, rise - x.accept, x.rise_max));
  endfunction

  function automatic void write_channel_idle();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b0;
  endfunction

  function automatic void read_channel_idle();
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b0;
  endfunction

  task automatic write_transfer(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe,
                                input int address_wait, input int data_wait, input int response_wait);
    logic [1:0] held_response;
    longint address_edge = -1;
    longint data_edge = -1;
    longint rise = -1;
    int periods = 0;
    access_t x;
    axi_last_response = -1;
    axi_last_accept = -1;
    wait_cfg_drive();
    if (axi_abort) return;
    while (address_edge < 0 || data_edge < 0) begin
      if (address_edge < 0 && periods >= address_wait) begin
        s_axi_awaddr = address;
        s_axi_awvalid = 1'b1;
      end
      if (data_edge < 0 && periods >= data_wait) begin
        s_axi_wdata = data;
        s_axi_wstrb = strobe;
        s_axi_wvalid = 1'b1;
      end
      do @(sample_event); while (edge_count[0] == 1'b1);
      if (axi_abort) begin
        write_channel_idle();
        return;
      end
      if (s_axi_awvalid && s_axi_awready === 1'b1) address_edge = edge_count + 1;
      if (s_axi_wvalid && s_axi_wready === 1'b1) data_edge = edge_count + 1;
      wait_cfg_drive();
      if (axi_abort) begin
        write_channel_idle();
        return;
      end
      if (address_edge >= 0) s_axi_awvalid = 1'b0;
      if (data_edge >= 0) s_axi_wvalid = 1'b0;
      periods++;
      if (periods > 400) begin
        fail($sformatf("AXI write to 0x%04h not accepted", address));
        return;
      end
    end
    x.accept = (address_edge > data_edge) ? address_edge : data_edge;
    axi_last_accept = x.accept;
    x = write_accept(address, data, strobe, x.accept);
    periods = 0;
    if (response_wait == 0) s_axi_bready = 1'b1;
    forever begin
      @(sample_event);
      if (axi_abort) begin
        write_channel_idle();
        return;
      end
      if (rise >= 0 && (s_axi_bvalid !== 1'b1 || s_axi_bresp !== held_response))
        fail($sformatf("write response for 0x%04h changed before bready", address));
      if (rise < 0 && s_axi_bvalid === 1'b1) rise = edge_count;
      held_response = s_axi_bresp;
      if (edge_count[0] == 1'b0 && s_axi_bvalid === 1'b1 && s_axi_bready) break;
      @(drive_event);
      if (axi_abort) begin
        write_channel_idle();
        return;
      end
      if (edge_count[0] == 1'b1) begin
        periods++;
        if (periods >= response_wait) s_axi_bready = 1'b1;
      end
      if (periods > 200) begin
        fail($sformatf("no write response for 0x%04h", address));
        return;
      end
    end
    axi_last_response = int'(s_axi_bresp);
    axi_last_rise = rise;
    wait_cfg_drive();
    s_axi_bready = 1'b0;
    check_response("write", address, x, axi_last_response, rise);
    if (x.target == T_WINDOW) begin
      bit reset_inside = (core_assert_cycle > x.accept) && (core_assert_cycle <= rise + 2);
      if (axi_last_response == OKAY) window_write_apply(x.index, data, strobe);
      else if (reset_inside) window_write_unknown(x.index);
    end
  endtask

  task automatic read_transfer(input logic [15:0] address, input int response_wait);
    logic [31:0] held_data;
    logic [1:0] held_response;
    longint address_edge = -1;
    longint rise = -1;
    int periods = 0;
    access_t x;
    capture_t c;
    string why;
    axi_last_response = -1;
    axi_last_accept = -1;
    wait_cfg_drive();
    if (axi_abort) return;
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    while (address_edge < 0) begin
      do @(sample_event); while (edge_count[0] == 1'b1);
      if (axi_abort) begin
        read_channel_idle();
        return;
      end
      if (s_axi_arready === 1'b1) address_edge = edge_count + 1;
      wait_cfg_drive();
      if (axi_abort) begin
        read_channel_idle();
        return;
      end
      if (address_edge >= 0) s_axi_arvalid = 1'b0;
      periods++;
      if (periods > 400) begin
        fail($sformatf("AXI read of 0x%04h not accepted", address));
        return;
      end
    end
    axi_last_accept = address_edge;
    x = read_accept(address, address_edge, c);
    periods = 0;
    if (response_wait == 0) s_axi_rready = 1'b1;
    forever begin
      @(sample_event);
      if (axi_abort) begin
        read_channel_idle();
        return;
      end
      if (rise >= 0 && (s_axi_rvalid !== 1'b1 || s_axi_rdata !== held_data || s_axi_rresp !== held_response))
        fail($sformatf("read response for 0x%04h changed before rready", address));
      if (rise < 0 && s_axi_rvalid === 1'b1) rise = edge_count;
      held_data = s_axi_rdata;
      held_response = s_axi_rresp;
      if (edge_count[0] == 1'b0 && s_axi_rvalid === 1'b1 && s_axi_rready) break;
      @(drive_event);
      if (axi_abort) begin
        read_channel_idle();
        return;
      end
      if (edge_count[0] == 1'b1) begin
        periods++;
        if (periods >= response_wait) s_axi_rready = 1'b1;
      end
      if (periods > 200) begin
        fail($sformatf("no read response for 0x%04h", address));
        return;
      end
    end
    axi_last_response = int'(s_axi_rresp);
    axi_last_data = s_axi_rdata;
    axi_last_rise = rise;
    wait_cfg_drive();
    s_axi_rready = 1'b0;
    check_response("read", address, x, axi_last_response, rise);
    if (axi_checks && axi_last_response == OKAY && !((core_assert_cycle > x.accept) && (core_assert_cycle <= rise + 2))) begin
      if (x.target != T_WINDOW && x.target != T_UNMAPPED && c.values.size() == 0 && !c.have_bounds &&
          !(c.target == T_TOP && c.index == 5))
        fail($sformatf("read of 0x%04h has no expectation", address));
      else if (!read_value_ok(c, axi_last_data, address, why))
        fail($sformatf("read of 0x%04h accepted at edge %0d: %s", address, x.accept, why));
    end
  endtask

  // One server process per AXI channel pair runs the transfers, so that the transfer code is built once.
  typedef struct {
    logic [15:0] address;
    logic [31:0] data;
    logic [3:0] strobe;
    int address_wait;
    int data_wait;
    int response_wait;
  } axi_request_t;

  axi_request_t write_requests [$];
  axi_request_t read_requests [$];
  int write_tickets = 0;
  int writes_done = 0;
  int read_tickets = 0;
  int reads_done = 0;
  event write_requested;
  event write_finished;
  event read_requested;
  event read_finished;

  initial begin : write_server
    axi_request_t request;
    forever begin
      while (write_requests.size() == 0) @(write_requested);
      request = write_requests.pop_front();
      write_transfer(request.address, request.data, request.strobe, request.address_wait, request.data_wait,
                     request.response_wait);
      writes_done++;
      -> write_finished;
    end
  end

  initial begin : read_server
    axi_request_t request;
    forever begin
      while (read_requests.size() == 0) @(read_requested);
      request = read_requests.pop_front();
      read_transfer(request.address, request.response_wait);
      reads_done++;
      -> read_finished;
    end
  end

  task automatic axi_write_full(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe,
                                input int address_wait, input int data_wait, input int response_wait);
    axi_request_t request;
    int ticket;
    request.address = address;
    request.data = data;
    request.strobe = strobe;
    request.address_wait = address_wait;
    request.data_wait = data_wait;
    request.response_wait = response_wait;
    write_requests.push_back(request);
    write_tickets++;
    ticket = write_tickets;
    -> write_requested;
    while (writes_done < ticket) @(write_finished);
  endtask

  task automatic axi_read_full(input logic [15:0] address, input int response_wait);
    axi_request_t request;
    int ticket;
    request.address = address;
    request.data = '0;
    request.strobe = '0;
    request.address_wait = 0;
    request.data_wait = 0;
    request.response_wait = response_wait;
    read_requests.push_back(request);
    read_tickets++;
    ticket = read_tickets;
    -> read_requested;
    while (reads_done < ticket) @(read_finished);
  endtask

  task automatic axi_write(input logic [15:0] address, input logic [31:0] data);
    axi_write_full(address, data, 4'hF, 0, 0, 0);
  endtask

  task automatic axi_read(input logic [15:0] address);
    axi_read_full(address, 0);
  endtask

  task automatic channel_write(input int b, input int index, input logic [31:0] data);
    axi_write(16'h8100 + 16'(64 * b + 4 * index), data);
  endtask

  task automatic channel_read(input int b, input int index);
    axi_read(16'h8100 + 16'(64 * b + 4 * index));
  endtask

  task automatic expect_response(input int response, input string what);
    if (axi_last_response != response)
      fail($sformatf("%s answered %0d, expected %0d", what, axi_last_response, response));
  endtask

  task automatic expect_data(input logic [31:0] value, input string what);
    if (axi_last_data !== value) fail($sformatf("%s reads 0x%08h, expected 0x%08h", what, axi_last_data, value));
  endtask

  // RESET CONTROL
  longint core_fall_edge = 0;
  int release_parity = -1;                  // parity of the assertion edge, so of edge 0 after a 48-cycle reset
  task automatic core_reset_assert();
    @(drive_event);
    if (release_parity >= 0 && edge_count[0] != release_parity[0]) @(drive_event);
    rst_n = 1'b0;
    core_fall_edge = edge_count;
    core_assert_cycle = edge_count + 2;
    core_assert_pending = 1'b1;
    core_release_cycle = NEVER;
  endtask

  // rst_n falls after edge reset_edge - 2, so that the core is in reset from edge reset_edge
  task automatic core_reset_assert_at(input longint reset_edge);
    if (edge_count > reset_edge - 2) begin
      fail($sformatf("rst_n cannot reach the core by edge %0d any more", reset_edge));
      return;
    end
    while (edge_count < reset_edge - 2) @(drive_event);
    rst_n = 1'b0;
    core_fall_edge = edge_count;
    core_assert_cycle = edge_count + 2;
    core_assert_pending = 1'b1;
    core_release_cycle = NEVER;
  endtask

  task automatic core_reset_release();
    @(drive_event);
    rst_n = 1'b1;
    note($sformatf("rst_n released after %0d cycles, edge 0 %s a cfg_clk edge", edge_count - core_fall_edge,
                   (edge_count[0] == 1'b1) ? "on" : "between"));
    core_release_cycle = edge_count + 2;
    g0 = core_release_cycle;
  endtask

  function automatic longint next_cfg_edge(longint cycle);
    return (cycle[0] == 1'b1) ? cycle + 2 : cycle + 1;
  endfunction

  function automatic void master_idle();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_rready = 1'b0;
  endfunction

  // The master's own reset is synchronized like the slave's, so it drops its valids only in the cycle before the
  // slave enters reset, and a handshake can still complete while cfg_rst_n is low.
  task automatic cfg_reset_assert();
    @(drive_event);
    cfg_rst_n = 1'b0;
    cfg_reset_from = next_cfg_edge(edge_count) + 2;
    cfg_reset_to = NEVER;
    fork
      begin
        while (edge_count < cfg_reset_from - 1) @(drive_event);
        axi_abort = 1'b1;
        master_idle();
      end
    join_none
  endtask

  task automatic cfg_reset_release();
    @(drive_event);
    cfg_rst_n = 1'b1;
    cfg_reset_to = next_cfg_edge(edge_count) + 2;
    axi_abort = 1'b0;
  endtask

  // RUN HELPERS
  task automatic wait_until_core_running();
    while (core_in_reset || core_assert_pending || edge_count < core_release_cycle) @(drive_event);
  endtask

  task automatic start_run();
    int info;
    dma_mode = DMA_READY;
    repeat (CFG_RESET_CYCLES) @(drive_event);
    cfg_rst_n = 1'b1;
    cfg_reset_to = next_cfg_edge(edge_count) + 2;
    repeat (RESET_CYCLES - CFG_RESET_CYCLES - 1) @(drive_event);
    core_reset_release();
    wait_until_core_running();
    for (int b = 0; b < 4; b++) begin
      axi_checks = 1'b0;
      channel_read(b, 6);
      axi_checks = 1'b1;
      info = int'(axi_last_data);
      if (axi_last_response != OKAY || axi_last_data[31:4] != 28'h00000C0 || info % 16 < 7 || info % 16 > 11)
        fail($sformatf("channel %0d INFO reads 0x%08h (response %0d)", b, axi_last_data, axi_last_response));
      if (b == 0) hb_coeffs = info % 16;
      else if (info % 16 != hb_coeffs) fail("the channels report different HB_COEFFS");
    end
    note($sformatf("HB_COEFFS %0d, channel depth %0d", hb_coeffs, 2 * hb_coeffs + 12));
    axi_read(A_ID);
  endtask

  task automatic configure_band(input int b, input logic [31:0] fcw, input int band_gain, input int band_k2,
                                input bit loop);
    channel_write(b, 0, fcw);
    channel_write(b, 1, {24'd0, 4'd8, 3'd0, loop});
    channel_write(b, 2, 32'(band_gain));
    channel_write(b, 4, 32'(2731) | (32'(band_k2) << 16));
  endtask

  // AGC WINDOWS
  task automatic read_agc_results();
    for (int b = 0; b < 4; b++) begin
      channel_read(b, 5);
      channel_read(b, 2);
      channel_read(b, 4);
    end
  endtask

  task automatic read_agc_status();
    for (int b = 0; b < 4; b++) channel_read(b, 5);
  endtask

  task automatic set_agc_window(input int b, input int level, input int t2_count, input int band_k2);
    channel_write(b, 1, {24'd0, 4'(level), 3'd0, 1'b1});
    channel_write(b, 4, 32'(t2_count) | (32'(band_k2) << 16));
  endtask

  // band b has counted the given number of valid instants since its band_enable rose
  task automatic wait_agc_count(input int b, input int count);
    while (agc_count[b] < count) @(drive_event);
  endtask

  // clk edge at which the model ends the current window of band b, for a band that stays valid
  function automatic longint window_end_edge(int b);
    longint evaluated = in_drive_phase ? edge_count - 1 : edge_count;
    return evaluated + 4096 - (agc_count[b] % 4096);
  endfunction

  task automatic wait_records(input int count);
    int target = records_delivered + count;
    while (records_delivered < target) @(drive_event);
  endtask

  task automatic wait_record_closed();
    while (in_record) @(drive_event);
    wait_cycles(4);
  endtask

  task automatic stop_recording();
    axi_write(A_MODES, 32'h0);
    wait_record_closed();
    wait_cycles(8);
    axi_write(A_CTRL, 32'h0);
  endtask

  task automatic drain();
    longint limit = edge_count + 12000;
    dma_mode = DMA_READY;
    dma_stall_word = -1;
    forever begin
      bit pending = port_index != 0;
      foreach (stream[i]) if (!stream[i].maybe) pending = 1'b1;
      if (!pending) break;
      if (edge_count > limit) begin
        fail($sformatf("%0d records were never delivered", stream.size()));
        return;
      end
      @(drive_event);
    end
    wait_cycles(20);
    while (stream.size() > 0 && stream[0].maybe) begin
      resolve_skipped(stream[0]);
      void'(stream.pop_front());
    end
    cap_committed_ring();
  endtask

  task automatic finish_run();
    stop_recording();
    drain();
    axi_read(A_DROP);
    axi_read(A_STATUS);
    if (failed) return;
    if ((axi_last_data & 32'h00FF_FFFF) != 32'h1)
      fail($sformatf("STATUS after the drain reads 0x%08h (%s), expected idle", axi_last_data, status_text(axi_last_data)));
    if (failed) return;
    note($sformatf("%0d records delivered and checked", records_delivered));
    passed = 1'b1;
    $display("BENCH PASS");
    $finish;
  endtask

  function automatic void print_snapshot_figure();
    note($sformatf("snapshot latency %0d to %0d cycles over %0d traced values", snap_latency_min, snap_latency_max, snap_traced));
    if (snap_latency_max < 0) fail("no snapshot value could be traced");
    else if (snap_latency_min != 2) $display("FIGURE snapshot_latency %0d", snap_latency_min);
    else $display("FIGURE snapshot_latency %0d", snap_latency_max);
  endfunction

  // cycle of the next record boundary evaluation, as a clk edge
  function automatic longint next_boundary_edge();
    if (in_record) return current.end_cycle + 1;
    return edge_count + 1;
  endfunction

  // start a write so that it is accepted near the wanted edge
  task automatic write_at(input logic [15:0] address, input logic [31:0] data, input longint accept_edge);
    while (edge_count + 3 < accept_edge) @(drive_event);
    axi_write(address, data);
  endtask

  // DIRECTED PROTOCOL CASES
  // bank of the write that the packer announces in a cycle of the open record, -1 for none, -2 outside the record
  function automatic int announced_bank(longint cycle);
    longint position;
    if (!in_record || current.dropped || current.maybe || cycle < current.open_cycle || cycle > current.end_cycle)
      return -2;
    position = cycle - current.open_cycle;
    if (position == 0) return 0;
    if ((position + 1) % current.per_word != 0) return -1;
    return int'(((position + 1) / current.per_word) % 16);
  endfunction

  function automatic bit in_stream(record_t r);
    foreach (stream[i]) if (stream[i] == r) return 1'b1;
    return 1'b0;
  endfunction

  // The model leaves the fate of a flushed record undecided when its bounds on the reads issued allow both
  // outcomes. A case that sets the engine's schedule itself decides it here.
  function automatic void settle_flush(record_t r, bit kept);
    int index = -1;
    foreach (stream[i]) if (stream[i] == r) index = i;
    if (kept) begin
      if (index < 0) begin
        fail($sformatf("bench: the model discarded record %0d, which the flush keeps", r.seq));
        return;
      end
      r.maybe = 1'b0;
      r.flush_hold = 1'b1;
      r.flush_hold_sure = 1'b1;
    end else if (index >= 0) begin
      if (!r.maybe) begin
        fail($sformatf("bench: the model keeps record %0d, which the flush discards", r.seq));
        return;
      end
      stream.delete(index);
      cap_committed_ring();
    end
  endfunction

  // the same for a record that opened while the last read of its slot's holder may or may not have been issued
  function automatic void settle_grant(record_t r, bit granted);
    bit open_question = 1'b0;
    if (!r.maybe || r.dropped) begin
      if (r.dropped == granted)
        fail($sformatf("bench: the model %s record %0d, against the case's read schedule",
                       r.dropped ? "dropped" : "kept", r.seq));
      return;
    end
    r.maybe = 1'b0;
    r.maybe_counts = 1'b0;
    if (granted) begin
      drop_high--;
    end else begin
      drop_low++;
      r.dropped = 1'b1;
      alloc_count--;
      for (int i = 0; i < stream.size(); i++) begin
        if (stream[i] == r) begin
          stream.delete(i);
          break;
        end
      end
      cap_committed_ring();
    end
    foreach (stream[i]) if (stream[i].maybe) open_question = 1'b1;
    if (!open_question) slot_pointer_sure = 1'b1;
  endfunction

  task automatic place_write(input logic [15:0] address, input logic [31:0] data, input longint accept_edge);
    if (accept_edge[0] != 1'b1 || edge_count > accept_edge - 3) begin
      fail($sformatf("bench: a write cannot be accepted at edge %0d when started at edge %0d", accept_edge,
                     edge_count));
      return;
    end
    write_at(address, data, accept_edge);
    if (axi_last_accept != accept_edge)
      fail($sformatf("write to 0x%04h accepted at edge %0d, the case needs edge %0d", address, axi_last_accept,
                     accept_edge));
  endtask

  // The port stops at a word of the record being delivered once enough records have committed. rec_ready is then
  // held low by the script, so that later pulses fall in exact cycles, and the engine has time to take all credits.
  task automatic stall_port_at(input int word, input int records);
    script_from = NEVER;
    script_to = NEVER;
    dma_mode = DMA_READY;
    dma_stall_word = word;
    while (!(port_index == word && rec_valid && backlog_now() >= records)) @(drive_event);
    dma_mode = DMA_SCRIPT;
    dma_stall_word = -1;
    wait_cycles(16);
  endtask

  // one record of 189 instants moves the following records of 126 to the other cycle parity
  task automatic shift_record_parity();
    axi_write(A_MODES, 32'h1F);
    while (!(in_record && current.per_word == 3)) @(drive_event);
    axi_write(A_MODES, 32'hFF);
    while (!(in_record && current.per_word == 2)) @(drive_event);
  endtask

  // After the first record's rec_last the port stops in the next record, where FLUSH_PENDING shows whether the
  // flush counted the second record too. It must fall after the second record's rec_last.
  task automatic check_flush_pending(input record_t first, input record_t second, input bit kept);
    dma_stall_word = 5;
    dma_mode = DMA_READY;
    while (!(port_index == 5 && port_record != first && rec_valid)) @(drive_event);
    wait_cycles(4);
    axi_read(A_STATUS);
    if (axi_last_data[1] !== kept)
      fail($sformatf("FLUSH_PENDING is %0d after the first rec_last, with the second record %s by the flush",
                     axi_last_data[1], kept ? "kept" : "discarded"));
    dma_stall_word = -1;
    if (kept) begin
      while (in_stream(second)) @(drive_event);
      wait_cycles(4);
      axi_read(A_STATUS);
      if (axi_last_data[1] !== 1'b0) fail("FLUSH_PENDING is still 1 after the second record's rec_last");
    end
  endtask

  // Ready is held low until the engine holds all 8 credits, then raised in the cycle before the packer announces
  // the bank of the next word. That word meets the write with 7 credits held and waits a cycle, and the word after
  // it meets the next write with 6 held and is gone round. In every other trial ready is low again in the cycle
  // that issues the word left behind, which must not hold that read back.
  task automatic credit_limit_case();
    bit [15:0] banks = '0;
    script_from = NEVER;
    script_to = NEVER;
    dma_stall_word = -1;
    dma_mode = DMA_SCRIPT;
    while (backlog_now() < 2) @(drive_event);
    for (int trial = 0; trial < 24; trial++) begin
      int head;
      int length = 4 + trial % 2;
      wait_cycles(16);
      forever begin
        @(drive_event);
        head = port_index;
        if (rec_valid && backlog_now() >= 2 && announced_bank(edge_count + 1) == ((head + 8) & 15) &&
            announced_bank(edge_count + 3) == ((head + 9) & 15)) break;
      end
      script_from = edge_count;
      script_to = edge_count + length - 1;
      rec_ready = 1'b1;
      banks[(head + 8) & 15] = 1'b1;
      wait_cycles(length + 1);
    end
    note($sformatf("credit limit: 24 waits with 7 credits held and skips with 6 held, banks %016b", banks));
    if (banks != 16'hFFFF) fail("bench: the credit limit case did not reach every bank");
    dma_mode = DMA_READY;
  endtask

  // With the buffer full and no write in flight, the DMA takes one word per cycle from a chosen cycle, so that
  // the last read of the record in the next slot is issued in the cycle before a record opens, or in the cycle of
  // the opening. The slot is free, and can be granted, from the cycle after that read.
  task automatic slot_free_case();
    for (int late = 1; late >= 0; late--) begin
      record_t opening;
      record_t held;
      longint boundary;
      longint start;
      longint words_before;
      int holder = -1;
      script_from = NEVER;
      script_to = NEVER;
      dma_stall_word = -1;
      dma_mode = DMA_SCRIPT;
      // wait for a dropped record, so that no write is in flight, while the next slot's holder waits for reads
      forever begin
        @(drive_event);
        holder = -1;
        foreach (stream[i]) if (stream[i].slot == alloc_count % 64) holder = i;
        if (in_record && current.dropped && edge_count > current.open_cycle + 16 && holder >= 0 &&
            front_base + 64 * holder + 63 > accepted + 16) break;
      end
      if (!slot_pointer_sure) begin
        fail("bench: the grant pointer is not known for the slot free case");
        return;
      end

      // reads are issued from start + 1 on, one per cycle, up to the holder's last
      held = stream[holder];
      words_before = front_base + 64 * holder + 63 - (accepted + 8);
      boundary = current.end_cycle + 1;
      start = boundary - 2 + late - words_before;
      while (start <= edge_count + 1) begin
        boundary += 63 * current.per_word;
        start += 63 * current.per_word;
      end
      script_from = start;
      script_to = start + words_before;
      while (edge_count <= boundary) @(drive_event);
      opening = current;
      if (opening.open_cycle != boundary) begin
        fail("bench: no record opened at the boundary of the slot free case");
        return;
      end
      settle_grant(opening, late == 0);
      note($sformatf("last read of record %0d issued %0d cycles before record %0d opened: %s", held.seq,
                     1 - late, opening.seq, (late == 0) ? "slot granted" : "dropped"));
      axi_read(A_DROP);
    end
  endtask

  // REC_EN is first 0 from three cycles before to three cycles after the packer evaluates a record's last instant.
  // Records of 189 instants end on either parity of the cfg_clk edges. The record is delivered whole exactly when
  // its last instant saw REC_EN at 1. From an offset of 2 on, the next record has opened and is dropped instead.
  task automatic rec_en_end_case();
    record_t target;
    longint clear_cycle;
    int expected_drops = 0;
    dma_mode = DMA_READY;
    axi_write(A_DROP, 32'h0);
    axi_write(A_MODES, 32'h1F);
    if (!rec_en) axi_write(A_CTRL, 32'h1);
    for (int offset = -3; offset <= 3; offset++) begin
      forever begin
        @(drive_event);
        if (in_record && !current.dropped && !current.maybe && current.per_word == 3 &&
            (current.end_cycle + offset) % 2 == 0 && current.end_cycle + offset - 1 >= edge_count + 6) break;
      end
      target = current;
      clear_cycle = target.end_cycle + offset;
      place_write(A_CTRL, 32'h0, clear_cycle - 1);

      // word 63 is written three cycles after the last instant, too early for any access after the clear, so the
      // earliest STATUS read sees the record committed and the window must stay shut
      if (offset == 1) begin
        axi_read(A_STATUS);
        note($sformatf("STATUS %s, state of cycle %0d after the last instant", status_text(axi_last_data),
                       axi_last_accept - 1 - target.end_cycle));
        if (axi_last_data[0] !== 1'b0) fail("STATUS.IDLE is 1 while a complete record is still to be delivered");
        axi_write(16'h0020, 32'h1234_5678);
        expect_response(SLVERR, "window write after a record ended with REC_EN cleared");
      end
      if (offset <= 0) axi_write(A_CTRL, 32'h1);
      while (edge_count <= target.end_cycle + 4) @(drive_event);
      if (target.dropped != (offset <= 0))
        fail($sformatf("model: record %0d %s with REC_EN first 0 at %0d cycles from its last instant", target.seq,
                       target.dropped ? "dropped" : "kept", offset));
      if (offset != 1) expected_drops++;
      note($sformatf("REC_EN first 0 at %0d cycles from the last instant of record %0d: %s", offset, target.seq,
                     target.dropped ? "dropped" : "kept"));
      wait_cycles(4);
      axi_read(A_DROP);
      expect_data(32'(expected_drops), $sformatf("DROP_COUNT with REC_EN first 0 at offset %0d", offset));
      if (offset > 0) begin
        wait_record_closed();
        axi_write(A_CTRL, 32'h1);
      end
    end

    // REC_EN set again before a dropped record's instants would have run out: the dropped record has ended, so the
    // next record opens at the first instant evaluated with REC_EN at 1
    forever begin
      @(drive_event);
      if (in_record && !current.dropped && !current.maybe && current.end_cycle - edge_count >= 100 &&
          edge_count - current.open_cycle >= 20) break;
    end
    target = current;
    axi_write(A_CTRL, 32'h0);
    clear_cycle = axi_last_accept + 1;
    axi_write(A_CTRL, 32'h1);
    if (!target.dropped) fail("model: the record open when REC_EN was cleared was not dropped");
    note($sformatf("record %0d of instants %0d to %0d dropped at instant %0d, REC_EN 1 again from instant %0d",
                   target.seq, target.first_instant, target.last_instant, clear_cycle - 13 - g0,
                   axi_last_accept + 1 - 13 - g0));
    while (edge_count <= axi_last_accept + 2) @(drive_event);
    if (!in_record || current == target || current.first_instant != axi_last_accept + 1 - 13 - g0)
      fail("model: the record after the dropped one did not open at the first instant evaluated with REC_EN at 1");
    wait_records(2);
  endtask

  // The port stops in a record, the flush discards the three records behind it, and recording goes on until the
  // grant pointer comes round to the stopped record's slot. The record that wants it is dropped although slots
  // freed by the flush lie further on. The DMA resumes at once, so that the slot is free by the next boundary.
  task automatic flush_wrap_case();
    record_t stopped;
    int drops = drop_low;
    stall_port_at(10, 4);
    stopped = stream[0];
    axi_write(A_CMD, 32'h1);
    axi_read(A_STATUS);
    if (axi_last_data[1] !== 1'b1) fail("FLUSH_PENDING is 0 with a started record stopped at the port");
    while (drop_low == drops) @(drive_event);
    dma_mode = DMA_READY;
    note($sformatf("record %0d dropped at the slot of record %0d", seq_count - 1, stopped.seq));
    axi_read(A_STATUS);
    note($sformatf("STATUS after the drop: %s", status_text(axi_last_data)));
    if (axi_last_data[22:16] >= 64) fail("SLOTS_USED is 64 although the flush freed slots");
    axi_read(A_DROP);
    while (in_stream(stopped)) @(drive_event);
  endtask

  // The flush takes effect from two cycles before to one cycle after the edge that writes word 63 of a record
  // behind the one at the port. The record is kept exactly when it commits after the flush cycle.
  task automatic flush_commit_case();
    int offsets [4] = '{0, -1, 1, -2};
    axi_write(A_MODES, 32'h1F);
    foreach (offsets[i]) begin
      record_t first;
      record_t writing;
      bit kept = offsets[i] < 0;
      stall_port_at(20, 1);
      first = stream[0];
      forever begin
        @(drive_event);
        if (in_record && !current.dropped && !current.maybe && current.per_word == 3 &&
            (current.end_cycle + 3 + offsets[i]) % 2 == 0 && current.end_cycle + 3 + offsets[i] - 1 >= edge_count + 4)
          break;
      end
      writing = current;
      place_write(A_CMD, 32'h1, writing.end_cycle + 3 + offsets[i] - 1);
      wait_cycles(2);
      if (in_stream(writing) != kept)
        fail($sformatf("model: record %0d %s by a flush at %0d cycles from its word 63 write", writing.seq,
                       kept ? "discarded" : "kept", offsets[i]));
      axi_read(A_STATUS);
      note($sformatf("flush at %0d cycles from the word 63 write of record %0d: %s", offsets[i], writing.seq,
                     status_text(axi_last_data)));
      if (axi_last_data[1] !== 1'b1 || axi_last_data[14:8] != 7'(kept))
        fail($sformatf("STATUS after a flush at %0d cycles from a word 63 write: %s", offsets[i],
                       status_text(axi_last_data)));
      dma_mode = DMA_READY;
      while (in_stream(first) || in_stream(writing)) @(drive_event);
    end
    axi_write(A_MODES, 32'hFF);
  endtask

  // The DMA takes one word while the engine holds the last 8 words of a record, so that the credit comes back one
  // cycle before, in, or one cycle after the flush cycle. The engine fetches the next header with that credit
  // unless the flush has taken effect by then.
  task automatic flush_header_case();
    for (int offset = -1; offset <= 1; offset++) begin
      record_t first;
      record_t second;
      longint flush_cycle;
      bit kept = offset < 0;
      stall_port_at(56, 2);
      first = stream[0];
      second = stream[1];
      forever begin
        @(drive_event);
        flush_cycle = edge_count + 8 + (edge_count & 1);
        if (announced_bank(flush_cycle + offset) != 0 && announced_bank(flush_cycle + offset) >= -1) break;
      end
      script_from = flush_cycle + offset - 1;
      script_to = script_from;
      place_write(A_CMD, 32'h1, flush_cycle - 1);
      settle_flush(second, kept);
      note($sformatf("header fetch due %0d cycles from the flush: record %0d %s", offset, second.seq,
                     kept ? "kept" : "discarded"));
      check_flush_pending(first, second, kept);
    end
  endtask

  // The engine holds words 54 to 61 of a record when ready rises for four cycles. Word 62 then waits for the write
  // to bank 14 with 7 credits held, and word 63 meets the write to bank 15 with 6 held, so the next record's header
  // goes first. The flush takes effect in the cycle of that skip, which it forbids, or one or two cycles later.
  task automatic flush_skip_case(input int offset);
    record_t first;
    record_t second;
    longint start;
    bit kept = offset >= 4;
    while (!(in_record && current.per_word == 2)) @(drive_event);
    if ((current.open_cycle + offset) % 2 != 0) shift_record_parity();
    stall_port_at(54, 2);
    first = stream[0];
    second = stream[1];
    forever begin
      @(drive_event);
      start = edge_count + 4;
      if (announced_bank(start + 1) == 14 && announced_bank(start + 3) == 15 && (start + offset) % 2 == 0) break;
    end
    script_from = start;
    script_to = start + 3;
    place_write(A_CMD, 32'h1, start + offset - 1);
    settle_flush(second, kept);
    note($sformatf("flush %0d cycles after ready rose for a skip at word 63: record %0d %s", offset, second.seq,
                   kept ? "kept" : "discarded"));
    check_flush_pending(first, second, kept);
  endtask

  // One record is written into an empty buffer with nothing after it, and the DMA stays ready. From the commit
  // its words then leave the engine one per cycle and none waits behind another, so each word's count from the
  // first cycle in which it may be read to its offer is the read pipeline of its own bank.
  task automatic fetch_latency_case();
    int bank_latency [16];
    int largest = -1;
    longint start;
    string counts = "";
    dma_mode = DMA_READY;
    dma_stall_word = -1;
    if (stream.size() != 0 || port_index != 0) begin
      fail("bench: the buffer is not empty at the start of the fetch latency case");
      return;
    end
    axi_write(A_CTRL, 32'h1);
    axi_write(A_MODES, 32'hFF);
    fetch_ready_low = 1'b0;
    for (int i = 0; i < 64; i++) begin
      fetch_offer[i] = NEVER;
      fetch_accept[i] = NEVER;
    end
    while (!in_record) @(drive_event);
    fetch_target = current;
    axi_write(A_MODES, 32'h0);
    if (fetch_target.dropped || fetch_target.maybe) begin
      fail("bench: the fetch latency record has no certain slot");
      return;
    end
    while (in_stream(fetch_target)) begin
      @(drive_event);
      if (in_record && current != fetch_target) begin
        fail("bench: a second record opened in the fetch latency case, so its writes may meet the reads");
        return;
      end
    end
    if (fetch_ready_low) begin
      fail("bench: rec_ready fell while the fetch latency record was delivered");
      return;
    end

    // A word may be read from the cycle that begins at the commit edge, one cycle after the word before it, and
    // in the cycle after the acceptance that returns the credit it needs. No write follows the record.
    for (int b = 0; b < 16; b++) bank_latency[b] = -1;
    start = fetch_target.commit_cycle;
    for (int w = 0; w < 64; w++) begin
      int count;
      if (w > 0) start++;
      if (w >= 8 && fetch_accept[w - 8] + 1 > start) start = fetch_accept[w - 8] + 1;
      if (fetch_offer[w] == NEVER) begin
        fail($sformatf("bench: word %0d of the fetch latency record was accepted without being seen offered", w));
        return;
      end
      count = int'(fetch_offer[w] - start);
      if (count > bank_latency[w % 16]) bank_latency[w % 16] = count;
    end
    for (int b = 0; b < 16; b++) begin
      counts = {counts, $sformatf(" %0d", bank_latency[b])};
      if (bank_latency[b] > largest) largest = bank_latency[b];
    end
    note({"fetch latency of banks 0 to 15:", counts});
    $display("FIGURE fetch_latency %0d", largest);
    for (int b = 0; b < 16; b++) begin
      if (bank_latency[b] > 7)
        fail($sformatf("fetch latency of bank %0d is %0d cycles, above the specification's limit of 7", b,
                       bank_latency[b]));
      else if (bank_latency[b] != 5)
        fail($sformatf("fetch latency of bank %0d is %0d cycles, the read pipeline gives exactly 5", b,
                       bank_latency[b]));
    end
    fetch_target = null;
  endtask

  // RUNS
  function automatic int workload_level(int b, int w);
    return 1 + (w + 4 * b) % 15;
  endfunction

  function automatic int workload_t2_count(int b, int w);
    return 300 + 500 * ((3 * w + 5 * b) % 15);
  endfunction

  task automatic run_workload();
    logic [31:0] fcw [4] = '{32'h0A3D_70A4, 32'h1C71_C71C, 32'h2E8B_A2E9, 32'h3F35_1B57};
    int gains [4] = '{40, 24, 32, 16};
    logic [31:0] limits [4] = '{32'h00F6_0052, 32'h0900_0300, 32'h0C00_0100, 32'h1800_0800};
    watchdog_cycles = 68000;
    adc_amplitude = '{400, 320, 300, 511};
    for (int b = 0; b < 4; b++) begin
      configure_band(b, fcw[b], gains[b], 3, 1'b1);
      channel_write(b, 3, limits[b]);
      set_agc_window(b, workload_level(b, 0), workload_t2_count(b, 0), 3);
    end
    axi_write(A_MODES, 32'hFF);
    axi_write(A_CTRL, 32'h1);
    dma_mode = DMA_READY;
    backlog_check_from = edge_count + 400;
    backlog_limit = 2;

    // Each channel spends one window at every AGC_LEVEL from 1 to 15, so that every tail count of its histogram
    // is read back exactly once through AGC_STATUS.
    for (int w = 0; w < 15; w++) begin
      wait_agc_count(0, 4096 * (w + 1) + 48);
      read_agc_results();
      if (w < 14)
        for (int b = 0; b < 4; b++) set_agc_window(b, workload_level(b, w + 1), workload_t2_count(b, w + 1), 3);
    end
    axi_read(A_STATUS);
    axi_read(A_DROP);
    axi_write(A_MODES, 32'h0);
    wait_record_closed();
    wait_cycles(8);
    axi_write(A_CTRL, 32'h0);
    drain();
    begin
      real span_ns = real'(last_sample_instant + 1 - first_sample_instant) * period_ns;
      $display("FIGURE sample_gbps %0.5f", real'(sample_bits) / span_ns);
      note($sformatf("%0d records, %0d sample bits over %0d instants, largest backlog %0d records",
                     records_delivered, sample_bits, last_sample_instant + 1 - first_sample_instant, backlog_max));
      if (drop_high != 0) fail("records were dropped in the sustained workload");
    end
    backlog_limit = 0;
    for (int b = 0; b < 4; b++) channel_read(b, 2);
    note($sformatf("gains after 15 windows: %0d %0d %0d %0d, k2: %0d %0d %0d %0d", gain[0], gain[1], gain[2], gain[3],
                   k2[0], k2[1], k2[2], k2[3]));
    finish_run();
  endtask

  task automatic run_modes();
    bit [7:0] sequence_modes [10] = '{8'hFF, 8'h55, 8'h5F, 8'h37, 8'h1D, 8'hC4, 8'h0B, 8'hF7, 8'h7D, 8'hFF};
    logic [31:0] fcw [4] = '{32'h0123_4567, 32'hF0E1_D2C3, 32'h3333_3333, 32'h8000_0001};
    int gains [4] = '{64, 12, 5, 1023};
    int k2s [4] = '{1, 15, 2, 7};
    watchdog_cycles = 12000;
    adc_amplitude = '{511, 400, 300, 511};
    for (int b = 0; b < 4; b++) configure_band(b, fcw[b], gains[b], k2s[b], b[0]);
    axi_write(A_MODES, 32'hFF);
    axi_write(A_CTRL, 32'h1);
    dma_mode = DMA_RANDOM;
    dma_percent = 70;
    wait_cycles(2 * hb_coeffs + 40);
    for (int i = 1; i < 10; i++) begin
      longint boundary;
      int offset = (i % 5) - 2;
      while (!in_record) @(drive_event);
      boundary = next_boundary_edge();
      if (i < 5) write_at(A_MODES, {24'd0, sequence_modes[i]}, boundary - 40 - 17 * i);
      else write_at(A_MODES, {24'd0, sequence_modes[i]}, boundary - 1 + offset);
      note($sformatf("modes 0x%02h written, accepted %0d cycles from the boundary evaluation", sequence_modes[i],
                     axi_last_accept + 1 - boundary));
      while (edge_count <= boundary + 2) @(drive_event);
      wait_cycles(4);
    end
    wait_record_closed();
    axi_read(A_MODES);
    axi_read(A_STATUS);

    // 2-bit codes across the first k2 update
    axi_write(A_MODES, 32'h55);
    while (agc_count[3] < 4096 + 400) @(drive_event);
    for (int b = 0; b < 4; b++) channel_read(b, 4);
    note($sformatf("k2 after the first window: %0d %0d %0d %0d", k2[0], k2[1], k2[2], k2[3]));
    finish_run();
  endtask

  task automatic run_band_enable();
    logic [31:0] fcw [4] = '{32'h0800_0000, 32'h1357_9BDF, 32'h2468_ACE0, 32'h4000_0003};
    watchdog_cycles = 26000;
    adc_amplitude = '{400, 400, 511, 300};
    for (int b = 0; b < 4; b++) configure_band(b, fcw[b], 40 + 10 * b, 2 + b, 1'b1);
    axi_write(A_MODES, 32'h07);
    axi_write(A_CTRL, 32'h1);
    dma_mode = DMA_READY;
    wait_cycles(2 * hb_coeffs + 40);

    // Band 2 is enabled so that its first valid instant falls around a boundary. Records of 315 and 189 instants
    // move the boundaries to either parity against the cfg_clk edges.
    for (int offset = -4; offset <= 4; offset++) begin
      longint boundary;
      longint target;
      while (!in_record) @(drive_event);
      boundary = next_boundary_edge();
      if (boundary - edge_count < 2 * hb_coeffs + 60) begin
        while (edge_count <= boundary) @(drive_event);
        while (!in_record) @(drive_event);
        boundary = next_boundary_edge();
      end
      target = boundary + offset - (2 * hb_coeffs + 1) - 13;
      write_at(A_MODES, 32'h37, target);
      note($sformatf("band 2 enabled, first valid instant %0d cycles from the boundary",
                     (axi_last_accept + 2 * hb_coeffs + 1 + 13) - boundary));
      while (edge_count <= boundary + 2) @(drive_event);
      while (!in_record) @(drive_event);
      boundary = next_boundary_edge();
      write_at(A_MODES, 32'h07, boundary - 1 + offset);
      note($sformatf("band 2 disabled, effect %0d cycles from the boundary evaluation", axi_last_accept + 1 - boundary));
      while (edge_count <= boundary + 2) @(drive_event);
      wait_record_closed();
      wait_cycles(12 + 3 * (offset + 4));
    end

    // gain and k2 written while the band is enabled have no effect
    channel_write(1, 2, 32'd999);
    channel_write(1, 4, 32'h0009_0AAB);
    channel_read(1, 2);
    channel_read(1, 4);

    // disable and enable again inside one record
    while (!in_record || current.end_cycle - edge_count < 100) @(drive_event);
    axi_write(A_MODES, 32'h03);
    wait_cycles(10);
    axi_write(A_MODES, 32'h07);
    wait_record_closed();

    // pause with every band off, then band 0 alone and band 3 later
    axi_write(A_MODES, 32'h00);
    wait_record_closed();
    adc_amplitude = '{511, 0, 0, 511};
    wait_cycles(300);
    adc_amplitude = '{60, 0, 0, 200};
    axi_write(A_MODES, 32'h03);
    if (axi_last_accept >= 0) note($sformatf("band 0 enabled at edge %0d, its first record should open at instant %0d",
                                             axi_last_accept, axi_last_accept + 2 * hb_coeffs + 1 - g0));
    wait_cycles(2 * hb_coeffs + 30);
    if (!in_record || current.first_instant != int'(axi_last_accept - g0) + 2 * hb_coeffs + 1)
      fail("model: the record after the pause did not open at the first valid instant");
    wait_cycles(200);
    axi_write(A_MODES, 32'hC3);
    wait_records(4);

    // The boundary case runs here, since it is about band enable at boundaries and the sign-off bench takes
    // twelve runs at most.
    boundary_return_sequence();
    finish_run();
  endtask

  // Band 2 alone is started again so that its boundaries fall on even edges (record enable written while the band
  // is valid) or on odd ones (band enabled while record enable is set).
  task automatic restart_band_two(input bit even_boundary);
    axi_write(A_MODES, 32'h00);
    wait_record_closed();
    if (even_boundary) begin
      axi_write(A_CTRL, 32'h0);
      axi_write(A_MODES, 32'h30);
      wait_cycles(2 * hb_coeffs + 30);
      axi_write(A_CTRL, 32'h1);
    end else begin
      axi_write(A_MODES, 32'h30);
    end
  endtask

  // Band 2 is cleared inside a record that holds it and set again so that the write takes effect at the given
  // offset from the next boundary evaluation. Writes are accepted on odd edges only, so the case waits for a
  // boundary of the right parity.
  task automatic boundary_return_case(input bit alone, input int offset);
    logic [31:0] with_band = alone ? 32'h30 : 32'h37;
    logic [31:0] without_band = alone ? 32'h00 : 32'h07;
    int record_instants = 63 * 5;           // bands 0 and 1 without band 2
    longint boundary;
    longint effect;
    longint expected;
    int cleared_in;
    string company;
    if (alone) company = "alone";
    else company = "with bands 0 and 1";
    forever begin
      while (!in_record || !current.bands[2]) @(drive_event);
      boundary = next_boundary_edge();
      if (boundary - edge_count >= 80 && (boundary + offset) % 2 == 0) break;
      if (alone && boundary - edge_count >= 80) restart_band_two(offset % 2 == 0);
      else while (edge_count <= boundary) @(drive_event);
    end
    cleared_in = current.seq;
    axi_write(A_MODES, without_band);
    write_at(A_MODES, with_band, boundary - 1 + offset);
    effect = axi_last_accept + 1;
    if (effect - boundary != offset) begin
      fail($sformatf("band 2 was set again %0d cycles from the boundary, meant %0d", effect - boundary, offset));
      return;
    end

    // expected opening of the record that band 2 joins
    if (offset <= 0) expected = boundary;
    else if (alone) expected = effect + 2 * hb_coeffs + 13;
    else begin
      expected = boundary;
      while (expected < effect + 2 * hb_coeffs + 13) expected += record_instants;
    end
    while (!in_record || !current.bands[2] || current.open_cycle < boundary) begin
      if (edge_count > expected + 2) begin
        fail($sformatf("band 2 set again at offset %0d did not join the record opening %0d cycles after the boundary",
                       offset, expected - boundary));
        return;
      end
      @(drive_event);
    end
    note($sformatf("band 2 %s, set again at offset %0d: joined record %0d (%0d after the one it was cleared in), opened %0d cycles after the boundary",
                   company, offset, current.seq, current.seq - cleared_in,
                   current.open_cycle - boundary));
    if (current.open_cycle != expected)
      fail($sformatf("band 2 set again at offset %0d joined the record opening %0d cycles after the boundary, expected %0d",
                     offset, current.open_cycle - boundary, expected - boundary));
  endtask

  task automatic boundary_return_sequence();
    int alone_offsets [9] = '{-4, -2, 0, 2, -3, -1, 1, 3, 4};
    adc_amplitude = '{400, 400, 511, 300};
    axi_write(A_MODES, 32'h37);
    for (int offset = -4; offset <= 4; offset++) boundary_return_case(1'b0, offset);

    // Alone, the band opens its own record as soon as it is valid. The order keeps the boundary parity for as
    // long as it can, since each restart costs a record.
    axi_write(A_MODES, 32'h00);
    wait_record_closed();
    axi_write(A_CTRL, 32'h0);
    axi_write(A_MODES, 32'h30);
    wait_cycles(2 * hb_coeffs + 30);
    axi_write(A_CTRL, 32'h1);
    foreach (alone_offsets[i]) boundary_return_case(1'b1, alone_offsets[i]);
  endtask

  task automatic run_no_band();
    logic [31:0] fcw [4] = '{32'h1111_1111, 32'h2222_2222, 32'h0444_4444, 32'h0888_8888};
    watchdog_cycles = 12000;
    for (int b = 0; b < 4; b++) configure_band(b, fcw[b], 32, 2, 1'b0);
    dma_mode = DMA_RANDOM;
    dma_percent = 50;

    // record enable before the modes
    axi_write(A_CTRL, 32'h1);
    wait_cycles(300);
    axi_read(A_STATUS);
    if (seq_count != 0) fail("model: a record opened with no band enabled");
    axi_write(A_MODES, 32'h55);
    wait_cycles(2 * hb_coeffs + 20);
    if (!in_record || current.first_instant != int'(axi_last_accept - g0) + 2 * hb_coeffs + 1)
      fail("model: the first record did not open at the first valid instant");
    wait_records(1);

    // modes 0x00 then 0x55 during recording
    axi_write(A_MODES, 32'h00);
    wait_record_closed();
    wait_cycles(200);
    axi_read(A_STATUS);
    axi_write(A_MODES, 32'h55);
    wait_records(2);
    axi_write(A_MODES, 32'h00);
    wait_record_closed();
    axi_write(A_CTRL, 32'h0);
    drain();

    // modes before record enable
    axi_write(A_MODES, 32'hAA);
    axi_write(A_MODES, 32'h55);
    wait_cycles(200);
    axi_read(A_STATUS);
    axi_write(A_CTRL, 32'h1);
    wait_cycles(2);
    if (!in_record || current.first_instant != int'(axi_last_accept + 1 - g0) - 13)
      fail("model: the record did not open in the cycle record enable took effect");
    wait_records(1);
    axi_write(A_MODES, 32'h00);
    wait_record_closed();
    wait_cycles(40);
    axi_write(A_MODES, 32'h55);
    wait_records(1);
    finish_run();
  endtask

  task automatic run_overflow();
    logic [31:0] fcw [4] = '{32'h0F0F_0F0F, 32'h1E1E_1E1E, 32'h2D2D_2D2D, 32'h3C3C_3C3C};
    int opened;
    watchdog_cycles = 24000;
    for (int b = 0; b < 4; b++) configure_band(b, fcw[b], 20, 3, 1'b0);
    dma_mode = DMA_STOP;
    axi_write(A_MODES, 32'hFF);
    axi_write(A_CTRL, 32'h1);
    while (seq_count < 67) @(drive_event);
    wait_cycles(30);
    axi_read(A_STATUS);
    axi_read(A_DROP);
    if (drop_low < 2) fail("model: no record was dropped with the buffer full");
    slot_free_case();

    // record enable cleared in a record that has a slot
    dma_mode = DMA_READY;
    opened = seq_count;
    while (seq_count == opened || !in_record || current.dropped || current.maybe) begin
      if (!in_record || current.dropped || current.maybe) opened = seq_count;
      @(drive_event);
    end
    while (edge_count < current.open_cycle + 40) @(drive_event);
    axi_write(A_CTRL, 32'h0);
    wait_record_closed();
    while (backlog_now() > 0) @(drive_event);
    wait_cycles(80);
    axi_read(A_DROP);
    axi_read(A_STATUS);

    // record enable again, the sequence goes on
    axi_write(A_CTRL, 32'h1);
    wait_records(2);
    axi_read(A_DROP);
    axi_write(A_DROP, 32'h0);
    axi_read(A_DROP);
    rec_en_end_case();
    finish_run();
  endtask

  task automatic run_pull_dma();
    watchdog_cycles = 12000;
    for (int b = 0; b < 4; b++) configure_band(b, 32'h0765_4321 * unsigned'(b + 1), 24, 3, 1'b1);
    dma_mode = DMA_PULL;
    axi_write(A_MODES, 32'hFF);
    axi_write(A_CTRL, 32'h1);
    backlog_check_from = edge_count + 200;
    backlog_limit = 2;
    wait_records(10);
    dma_mode = DMA_PULL_LATE;
    wait_records(10);
    backlog_limit = 0;
    if (drop_high != 0) fail("records were dropped with a pull DMA");
    note($sformatf("largest backlog with a pull DMA %0d records", backlog_max));
    finish_run();
  endtask

  task automatic run_pause();
    longint resume;
    longint drained = -1;
    int backlog_at_resume;
    watchdog_cycles = 12000;
    for (int b = 0; b < 4; b++) configure_band(b, 32'h0246_8ACE + 32'h1000_0000 * unsigned'(b), 24, 3, 1'b1);
    dma_mode = DMA_READY;
    axi_write(A_MODES, 32'hFF);
    axi_write(A_CTRL, 32'h1);
    wait_records(3);
    dma_mode = DMA_STOP;
    wait_cycles(1260);
    dma_mode = DMA_READY;
    resume = edge_count;
    backlog_at_resume = backlog_now();
    while (edge_count < resume + 1500 && drained < 0) begin
      @(drive_event);
      if (backlog_now() <= 1) drained = edge_count;
    end
    note($sformatf("pause of 1260 cycles left %0d committed records; back to one record or less after %0d cycles",
                   backlog_at_resume, (drained < 0) ? -1 : drained - resume));
    if (drained < 0) fail("the buffer did not return to one record or less within 1500 cycles of the pause");
    wait_cycles(300);
    if (drop_high != 0) fail("records were dropped during the pause");
    credit_limit_case();
    finish_run();
  endtask

  task automatic run_read_latency();
    watchdog_cycles = 12000;
    for (int b = 0; b < 4; b++) configure_band(b, 32'h0333_0000 * unsigned'(b + 1), 24, 3, 1'b0);
    dma_mode = DMA_STOP;
    axi_write(A_MODES, 32'hFF);
    axi_write(A_CTRL, 32'h1);
    while (seq_count < 4) @(drive_event);
    stop_recording();
    wait_cycles(40);
    read_latency_max = 0;
    latency_pending = 1'b0;
    dma_mode = DMA_PULSE;
    dma_gap = 1;
    while (stream.size() > 0) @(drive_event);
    $display("FIGURE read_latency %0d", read_latency_max);
    fetch_latency_case();
    if (failed) return;
    finish_run();
  endtask

  task automatic run_band_latency();
    bit [7:0] sets [4] = '{8'h3F, 8'hFF, 8'h54, 8'hF3};
    watchdog_cycles = 12000;
    adc_identical = 1'b1;
    adc_impulse_period = 37;
    adc_amplitude = '{80, 80, 80, 80};
    for (int b = 0; b < 4; b++) configure_band(b, 32'h0ABC_DEF1, 48, 2, 1'b1);
    measure_band_latency = 1'b1;
    band_latency_spread = 0;
    dma_mode = DMA_READY;
    axi_write(A_CTRL, 32'h1);
    for (int i = 0; i < 4; i++) begin
      axi_write(A_MODES, {24'd0, sets[i]});
      wait_records(2);
    end
    $display("FIGURE band_latency_spread %0d", band_latency_spread);
    finish_run();
  endtask

  task automatic run_snapshot();
    watchdog_cycles = 8000;
    for (int b = 0; b < 4; b++) configure_band(b, 32'h0100_0000, 32, 3, 1'b1);
    axi_write(A_MODES, 32'h03);
    axi_write(A_CTRL, 32'h1);
    for (int p = 0; p < 4; p++) begin
      snap_pattern = p;
      wait_cycles(250);
    end
    snap_pattern = 0;
    print_snapshot_figure();
    finish_run();
  endtask

  task automatic check_idle_window(input string when);
    axi_write(16'h0100, 32'hA5A5_0001);
    expect_response(OKAY, {"window write ", when});
    axi_read(16'h0100);
    expect_response(OKAY, {"window read ", when});
  endtask

  task automatic run_axi();
    logic [31:0] patterns [4] = '{32'h0000_0000, 32'hFFFF_FFFF, 32'hA5A5_5A5A, 32'h1234_5678};
    int slot_word;
    watchdog_cycles = 30000;

    // reset values
    for (int r = 0; r < 6; r++) axi_read(16'h8000 + 16'(4 * r));
    for (int b = 0; b < 4; b++) for (int r = 0; r < 16; r++) channel_read(b, r);

    // top registers
    axi_write(A_MODES, 32'hA5);
    axi_read(A_MODES);
    axi_write(A_MODES, 32'h00);
    axi_write(A_CTRL, 32'h1);
    axi_read(A_CTRL);
    axi_read(A_STATUS);
    axi_write(A_CTRL, 32'h0);
    axi_write(A_ID, 32'hFFFF_FFFF);
    expect_response(OKAY, "write of ID");
    axi_write(A_STATUS, 32'hFFFF_FFFF);
    axi_read(A_ID);
    axi_read(A_STATUS);
    axi_read(A_CMD);
    axi_write(A_DROP, 32'h1);
    axi_read(A_DROP);
    axi_read(16'h8009);
    axi_write_full(A_MODES, 32'h0000_00FF, 4'b0001, 0, 0, 0);
    expect_response(SLVERR, "byte write of BAND_MODES");
    axi_read(A_MODES);
    axi_write_full(A_CTRL, 32'h1, 4'b0111, 0, 0, 0);
    expect_response(SLVERR, "partial write of CTRL");
    axi_read(A_CTRL);

    // channel registers
    for (int b = 0; b < 4; b++) begin
      channel_write(b, 0, patterns[b]);
      channel_write(b, 1, 32'h0000_0050);
      channel_write(b, 3, 32'h1234_0567);
      channel_write(b, 2, 32'h0);
      channel_write(b, 4, 32'h0000_1000);
      for (int r = 0; r < 8; r++) channel_read(b, r);
      channel_write(b, 2, 32'h3FF);
      channel_write(b, 4, 32'h000F_3FFF);
      channel_write(b, 5, 32'hFFFF_FFFF);
      channel_write(b, 6, 32'hFFFF_FFFF);
      channel_write(b, 9, 32'hFFFF_FFFF);
      axi_write_full(16'h8100 + 16'(64 * b), 32'hFFFF_FFFF, 4'b1100, 0, 0, 0);
      expect_response(SLVERR, "half write of NCO_FCW");
      for (int r = 0; r < 10; r++) channel_read(b, r);
    end

    // unmapped addresses
    foreach (patterns[i]) begin
      logic [15:0] address [4] = '{16'h8020, 16'h80FC, 16'h8200, 16'hFFFC};
      axi_write(address[i], 32'h1);
      expect_response(SLVERR, "write to an unmapped address");
      axi_read(address[i]);
      expect_response(SLVERR, "read of an unmapped address");
    end

    // requests that meet
    fork
      axi_write(A_MODES, 32'h0000_0044);
      axi_read(A_MODES);
    join
    expect_data(32'h44, "BAND_MODES read offered with the write");
    fork
      channel_write(2, 3, 32'h0101_0202);
      channel_read(2, 3);
    join
    expect_data(32'h0101_0202, "AGC_LIMITS read offered with the write");
    fork
      channel_read(1, 0);
      begin
        wait_cycles(2);
        axi_write(A_MODES, 32'h0000_0040);
      end
    join
    axi_read(A_MODES);
    expect_data(32'h40, "BAND_MODES written while a channel read was served");
    fork
      axi_write_full(16'h8100 + 16'(64 * 3), 32'h0BAD_CAFE, 4'hF, 0, 0, 3);
      begin
        wait_cycles(2);
        channel_read(3, 0);
      end
    join
    expect_data(32'h0BAD_CAFE, "NCO_FCW read offered while its write waited for bready");
    axi_write_full(A_MODES, 32'h11, 4'hF, 0, 3, 2);
    axi_read(A_MODES);
    axi_write_full(A_MODES, 32'h22, 4'hF, 3, 0, 0);
    axi_read_full(A_MODES, 3);
    axi_write(A_MODES, 32'h00);

    // memory window in the idle state
    for (int w = 0; w < 16; w++) begin
      axi_write(16'(8 * (w * 65)), 32'hC0DE_0000 | 32'(w));
      axi_write(16'(8 * (w * 65) + 4), ~(32'hC0DE_0000 | 32'(w)));
    end
    for (int w = 0; w < 16; w++) begin
      axi_read(16'(8 * (w * 65)));
      axi_read(16'(8 * (w * 65) + 4));
    end
    axi_write(16'h0004, 32'h1234_5678);
    axi_write(16'h0000, 32'hFFFF_FFFF);
    axi_write_full(16'h0000, 32'h0000_00AA, 4'b0001, 0, 0, 0);
    axi_read(16'h0000);
    expect_data(32'hFFFF_FFAA, "window word after a one-byte write");
    axi_read(16'h0004);
    expect_data(32'h1234_5678, "other half after a one-byte write");
    axi_write_full(16'h0000, 32'h0000_0000, 4'b0000, 0, 0, 0);
    expect_response(OKAY, "window write with no strobe");
    axi_read(16'h0000);
    expect_data(32'hFFFF_FFAA, "window word after a write with no strobe");
    axi_write_full(16'h0004, 32'h00BB_0000, 4'b0100, 0, 0, 0);
    axi_write_full(16'h0004, 32'hCC00_00DD, 4'b1001, 0, 0, 0);
    axi_read(16'h0004);
    expect_data(32'hCCBB_56DD, "upper half after byte writes");
    axi_read(16'h0000);
    fork
      axi_write(16'h0040, 32'h7777_1111);
      axi_read(16'h0040);
    join
    expect_data(32'h7777_1111, "window read offered with the write");

    // records, then the buffer seen through the window
    for (int b = 0; b < 4; b++) configure_band(b, 32'h0555_0000 * unsigned'(b + 1), 32, 3, 1'b1);
    axi_write(A_MODES, 32'hFF);
    axi_write(A_CTRL, 32'h1);
    dma_mode = DMA_RANDOM;
    dma_percent = 60;
    wait_cycles(2 * hb_coeffs + 60);
    axi_write(16'h0208, 32'hDEAD_BEEF);
    expect_response(SLVERR, "window write while recording");
    axi_read(16'h0208);
    expect_response(SLVERR, "window read while recording");
    wait_records(2);
    dma_mode = DMA_STOP;
    stop_recording();
    axi_read(A_STATUS);
    axi_write(16'h0008, 32'hDEAD_BEEF);
    expect_response(SLVERR, "window write while draining");
    dma_mode = DMA_RANDOM;
    drain();
    wait_cycles(10);
    axi_read(A_STATUS);
    for (int s = 0; s < 4; s++) begin
      for (int w = 0; w < 64; w += 13) begin
        slot_word = 64 * s + w;
        axi_read(16'(8 * slot_word));
        axi_read(16'(8 * slot_word + 4));
      end
    end

    // flush while a record is being delivered
    dma_mode = DMA_READY;
    dma_stall_word = 10;
    axi_write(A_MODES, 32'hFF);
    axi_write(A_CTRL, 32'h1);
    while (!(port_index == 10 && backlog_now() >= 3)) @(drive_event);
    wait_cycles(20);
    axi_write(A_CTRL, 32'h0);
    wait_cycles(16);
    axi_write(A_CMD, 32'h1);
    note($sformatf("flush with the port stalled at word 10 of record %0d", port_record.seq));
    axi_read(A_STATUS);
    if (failed) return;
    if (axi_last_data[1] !== 1'b1) fail("FLUSH_PENDING is not set while the record at the port is unfinished");
    axi_write(16'h0010, 32'h0BAD_F00D);
    expect_response(SLVERR, "window write while a flush is pending");
    dma_stall_word = -1;
    while (port_index != 0) @(drive_event);
    wait_record_closed();
    wait_cycles(12);
    axi_read(A_STATUS);
    if (axi_last_data[1:0] !== 2'b01) fail("STATUS is not idle after the flushed buffer's last record");
    check_idle_window("after the flush");
    axi_write(A_CTRL, 32'h1);
    axi_read(16'h0100);
    expect_response(SLVERR, "window read after record enable");
    wait_records(1);

    // flush while recording, with the port stalled where 8 credits do or do not reach the next record's header
    foreach (patterns[i]) begin
      int stall [4] = '{60, 57, 56, 0};
      int expected_records;
      dma_stall_word = stall[i];
      while (!(port_index == stall[i] && backlog_now() >= 3)) @(drive_event);
      wait_cycles(20);
      expected_records = records_delivered + ((stall[i] + 8 > 64) ? 2 : 1);
      axi_write(A_CMD, 32'h1);
      axi_read(A_STATUS);
      note($sformatf("flush with the port stalled at word %0d: %0d records left to deliver", stall[i], stream.size()));
      dma_stall_word = -1;
      wait_records(expected_records - records_delivered);
      axi_read(A_STATUS);
    end

    // flush cases of the protocol model
    flush_header_case();
    flush_skip_case(4);
    flush_skip_case(3);
    flush_skip_case(5);
    flush_commit_case();
    flush_wrap_case();
    dma_mode = DMA_READY;

    // record enable right after window accesses
    stop_recording();
    drain();
    wait_cycles(10);
    axi_write(16'h0018, 32'h5555_AAAA);
    axi_write(A_CTRL, 32'h1);
    axi_write(16'h0018, 32'hFFFF_FFFF);
    expect_response(SLVERR, "window write after record enable");
    axi_write(A_CTRL, 32'h0);
    wait_cycles(4);
    axi_read(16'h0018);
    expect_data(32'h5555_AAAA, "window word written before record enable");
    finish_run();
  endtask

  // reset sweeps over one access between the clocks
  function automatic int sentinel_word(int m);
    return ((m & 1) ? 12'h001 : 12'h000) | ((m & 2) ? 12'h010 : 12'h000) | ((m & 4) ? 12'h100 : 12'h000);
  endfunction

  int accept_latency [4];
  int response_latency [4];

  // offset is the cycle at which the reset acts inside the logic, counted from the access's accept edge
  task automatic sweep_access(input int kind, input int offset, input bit core, input bit calibrate);
    logic [15:0] address;
    logic [31:0] old_value;
    logic [31:0] new_value;
    bit response_seen;
    int response;
    longint accept;
    longint offered;
    longint fall;
    case (kind)
      0: address = A_MODES;
      1: address = 16'h8100 + 16'(64 * 3 + 12);
      default: address = 16'h0888;
    endcase
    if (kind >= 2) begin
      axi_read(address);
      old_value = axi_last_data;
    end else if (kind == 0) old_value = {24'd0, band_modes};
    else old_value = agc_limits[3];
    new_value = (kind == 0) ? (old_value ^ 32'h80) : (kind == 1) ? (old_value ^ 32'h0001_0001) : ~old_value;
    wait_cfg_drive();
    offered = edge_count + 2;
    if (calibrate) begin
      wait_cycles(2);
      if (kind == 3) axi_read(address);
      else axi_write(address, new_value);
      accept_latency[kind] = int'(axi_last_accept - offered);
      response_latency[kind] = int'(axi_last_rise - axi_last_accept);
      note($sformatf("access of kind %0d accepted %0d cycles after it was offered, answered at a+%0d", kind,
                     accept_latency[kind], response_latency[kind]));
      return;
    end
    fall = offered + accept_latency[kind] + offset - (core ? 2 : 4);
    fork
      begin
        wait_cycles(2);
        if (kind == 3) axi_read(address);
        else if (kind == 1) axi_write_full(address, new_value, 4'hF, 2, 0, 0);
        else axi_write(address, new_value);
      end
      begin
        while (edge_count < fall - 1) @(drive_event);
        if (core) core_reset_assert();
        else cfg_reset_assert();
      end
    join
    response_seen = axi_last_response >= 0;
    response = axi_last_response;
    accept = axi_last_accept;
    note($sformatf("%s acting at edge %0d, access of kind %0d offered at %0d: %s", core ? "rst_n" : "cfg_rst_n",
                   core ? core_assert_cycle : cfg_reset_from, kind, offered,
                   response_seen ? $sformatf("accepted at %0d, answered %s at %0d", accept, (response == OKAY) ? "OKAY" :
                   "SLVERR", axi_last_rise) : (accept >= 0) ? $sformatf("accepted at %0d, no answer", accept) :
                   "not accepted"));
    if (core) begin
      while (edge_count < core_assert_cycle + RESET_CYCLES - 3) @(drive_event);
      core_reset_release();
    end else begin
      wait_cycles(CFG_RESET_CYCLES - 1);
      cfg_reset_release();
    end
    wait_until_core_running();
    wait_cycles(2);
    axi_checks = 1'b0;
    axi_read(address);
    axi_checks = 1'b1;
    if (axi_last_response != OKAY) fail($sformatf("read after the reset sweep answered %0d", axi_last_response));
    if (kind == 2) begin
      if (axi_last_data !== old_value && axi_last_data !== new_value)
        fail($sformatf("window word reads 0x%08h after a reset cut its write, expected 0x%08h or 0x%08h",
                       axi_last_data, old_value, new_value));
      if (response_seen && response == OKAY && axi_last_data !== new_value)
        fail("a window write answered OKAY but was not applied");
      if (core && accept >= core_assert_cycle && axi_last_data !== old_value)
        fail("a window write accepted during rst_n had an effect");
      window_write_apply(int'(address[14:2]), axi_last_data, 4'hF);
      for (int m = 0; m < 7; m++) begin
        axi_read(16'(8 * sentinel_word(m)));
        axi_read(16'(8 * sentinel_word(m) + 4));
      end
      axi_read(address + 16'd4);
    end else if (kind == 0) begin
      if (core && axi_last_data !== 32'h0) fail("BAND_MODES is not reset by rst_n");
      if (!core && axi_last_data !== old_value && axi_last_data !== new_value)
        fail($sformatf("BAND_MODES reads 0x%08h after cfg_rst_n cut its write", axi_last_data));
      if (!core) band_modes = axi_last_data[7:0];
    end else if (kind == 1) begin
      if (core && axi_last_data !== 32'h00F6_0052) fail("AGC_LIMITS is not reset by rst_n");
      if (!core && axi_last_data !== old_value && axi_last_data !== new_value)
        fail($sformatf("AGC_LIMITS reads 0x%08h after cfg_rst_n cut its write", axi_last_data));
      if (!core) agc_limits[3] = axi_last_data;
    end
    if (!core) begin
      channel_write(2, 0, 32'h5A00_0000 | 32'(16 * kind + offset + 2));
      channel_read(2, 0);
      expect_data(32'h5A00_0000 | 32'(16 * kind + offset + 2), "NCO_FCW written after a cfg_rst_n sweep step");
    end
  endtask

  task automatic record_mixed_traffic();
    for (int b = 0; b < 4; b++) configure_band(b, 32'h0F00_0000 + 32'h0123_0000 * unsigned'(b), 40, 2 + b, 1'b1);
    axi_write(A_MODES, 32'h77);
    axi_write(A_CTRL, 32'h1);
    dma_mode = DMA_RANDOM;
    dma_percent = 60;
  endtask

  // one write enables all four bands, so that their windows end together; AGC settings differ by band and step
  task automatic record_agc_traffic(input int step);
    for (int b = 0; b < 4; b++) begin
      int band_k2 = 2 + (b + step) % 6;
      configure_band(b, 32'h0B00_0000 + 32'h0321_0000 * unsigned'(b) + 32'h0004_5000 * unsigned'(step), 24 + 8 * b + step,
                     band_k2, 1'b1);
      set_agc_window(b, 1 + (3 * b + step) % 15, 1000 + 900 * ((b + step) % 7), band_k2);
    end
    axi_write(A_MODES, step[0] ? 32'hDD : 32'h57);
    axi_write(A_CTRL, 32'h1);
    dma_mode = DMA_RANDOM;
    dma_percent = 70;
  endtask

  // offset counts from the edge at which the model evaluates the window's last instant
  task automatic reset_at_window_end(input int offset);
    longint window_end;
    record_agc_traffic(offset);
    wait_agc_count(3, 64);
    read_agc_status();
    wait_agc_count(3, 4096 - 300);
    read_agc_results();
    window_end = window_end_edge(3);
    for (int b = 0; b < 3; b++)
      if (window_end_edge(b) != window_end) fail("model: the windows of the four bands do not end together");
    core_reset_assert_at(window_end + offset);
    note($sformatf("rst_n reaches the core at edge %0d, %0d cycles after the window's last instant", core_assert_cycle,
                   offset));
    while (edge_count < core_assert_cycle + RESET_CYCLES - 3) @(drive_event);
    core_reset_release();
    wait_until_core_running();
    read_agc_results();
  endtask

  // an access presented in cycle 0, so accepted at the first cfg_clk edge after the core leaves reset
  task automatic first_access_after_core_reset(input logic [15:0] address);
    while (edge_count < core_release_cycle) @(drive_event);
    axi_start_now = 1'b1;
    axi_read(address);
    note($sformatf("first access after rst_n accepted at edge %0d (cycle %0d)", axi_last_accept, axi_last_accept - g0));
    expect_response(OKAY, "first access after rst_n");
  endtask

  // At AGC_LEVEL 0 every value of a window is above the level, so above is 8192, the window size. The gain must
  // hold when AGC_HIGH is 8192 or more (channels 0 and 1) and when LOOP_EN is 0 (channel 2), and step down at the
  // reset limits (channel 3).
  task automatic agc_full_scale_window();
    logic [31:0] limits [4] = '{32'h2000_2000, 32'h3FFF_0000, 32'h00F6_0052, 32'h00F6_0052};
    bit loop [4] = '{1'b1, 1'b1, 1'b0, 1'b1};
    int gain_before [4];

    for (int b = 0; b < 4; b++) begin
      channel_read(b, 2);
      gain_before[b] = int'(axi_last_data[9:0]);
      channel_write(b, 3, limits[b]);
      channel_write(b, 1, 32'(loop[b]));
      channel_read(b, 3);
      expect_data(limits[b], $sformatf("AGC_LIMITS of channel %0d", b));
      channel_read(b, 1);
      expect_data(32'(loop[b]), $sformatf("AGC_CTRL of channel %0d", b));
    end
    wait_agc_count(3, 2 * 4096 + 48);
    read_agc_results();

    for (int b = 0; b < 4; b++) begin
      int step;
      int expected;
      step = gain_before[b] >> 4;
      if (step < 1) step = 1;
      expected = gain_before[b];
      if (b == 3) expected = gain_before[b] - step < 1 ? 1 : gain_before[b] - step;
      channel_read(b, 5);
      expect_data(32'h0001_2000, $sformatf("AGC_STATUS of channel %0d after a window at AGC_LEVEL 0", b));
      channel_read(b, 2);
      expect_data(32'(expected), $sformatf("AGC_GAIN of channel %0d after a window at AGC_LEVEL 0 from gain %0d", b,
                                           gain_before[b]));
    end
  endtask

  task automatic run_resets();
    watchdog_cycles = 125000;
    record_mixed_traffic();
    wait_records(2);

    // cfg_rst_n alone in mid-traffic, then an access at once
    while (port_index < 20) @(drive_event);
    fork
      axi_read(A_STATUS);
      begin
        wait_cycles(1);
        cfg_reset_assert();
      end
    join
    wait_cycles(CFG_RESET_CYCLES - 1);
    cfg_reset_release();
    axi_start_now = 1'b1;
    axi_read(A_MODES);
    note($sformatf("first access after cfg_rst_n accepted at edge %0d, the slave left reset at edge %0d", axi_last_accept,
                   cfg_reset_to));
    expect_data(32'h77, "BAND_MODES after cfg_rst_n");
    axi_read(A_CTRL);
    expect_data(32'h1, "CTRL after cfg_rst_n");
    axi_write(A_CTRL, axi_last_data | 32'h1);
    for (int b = 0; b < 4; b++) channel_read(b, 2);
    wait_records(2);

    // rst_n alone in mid-traffic, at its minimum length, with edge 0 between cfg_clk edges
    while (port_index < 30) @(drive_event);
    release_parity = 0;
    core_reset_assert();
    release_parity = -1;
    fork
      begin
        wait_cycles(4);
        axi_read(A_MODES);
        expect_response(SLVERR, "read during rst_n");
        note($sformatf("read during rst_n answered at edge a+%0d", axi_last_rise - axi_last_accept));
      end
      begin
        while (edge_count < core_assert_cycle + RESET_CYCLES - 3) @(drive_event);
        core_reset_release();
      end
    join
    first_access_after_core_reset(A_CTRL);
    for (int r = 0; r < 6; r++) axi_read(16'h8000 + 16'(4 * r));
    for (int b = 0; b < 4; b++) for (int r = 0; r < 7; r++) channel_read(b, r);
    record_mixed_traffic();
    wait_records(2);

    // both resets together, each at its minimum length, with edge 0 on a cfg_clk edge
    while (port_index < 40) @(drive_event);
    release_parity = 1;
    fork
      core_reset_assert();
      begin
        while (edge_count[0] != 1'b0) @(drive_event);
        cfg_reset_assert();
      end
    join
    release_parity = -1;
    fork
      begin
        wait_cycles(CFG_RESET_CYCLES - 1);
        cfg_reset_release();
        axi_start_now = 1'b1;
        axi_write(A_MODES, 32'hFF);
        expect_response(SLVERR, "write after cfg_rst_n while rst_n is still asserted");
      end
      begin
        while (edge_count < core_assert_cycle + RESET_CYCLES - 3) @(drive_event);
        core_reset_release();
      end
    join
    first_access_after_core_reset(A_MODES);
    expect_data(32'h0, "BAND_MODES after both resets");
    record_mixed_traffic();
    wait_records(2);

    // both resets together, released in the same cycle
    fork
      core_reset_assert();
      cfg_reset_assert();
    join
    while (edge_count < core_assert_cycle + RESET_CYCLES - 3) @(drive_event);
    fork
      core_reset_release();
      cfg_reset_release();
    join
    first_access_after_core_reset(A_STATUS);
    record_mixed_traffic();
    wait_records(1);
    stop_recording();
    drain();

    // resets in each cycle of a transfer between the clocks
    dma_mode = DMA_READY;
    for (int m = 0; m < 8; m++) begin
      axi_write(16'(8 * sentinel_word(m)), 32'h7000_0000 | 32'(m));
      axi_write(16'(8 * sentinel_word(m) + 4), 32'h7100_0000 | 32'(m));
    end
    for (int kind = 0; kind < 4; kind++) sweep_access(kind, 0, 1'b0, 1'b1);
    for (int core = 0; core < 2; core++) begin
      for (int kind = 0; kind < 4; kind++) begin
        for (int offset = -2; offset <= response_latency[kind] + 2; offset++) begin
          sweep_access(kind, offset, core[0], 1'b0);
          if (failed) return;
        end
      end
    end
    print_snapshot_figure();

    // rst_n entering in each cycle in which the last instant of a window can be in the channels
    for (int offset = 0; offset <= 16; offset++) begin
      reset_at_window_end(offset);
      if (failed) return;
    end

    // two whole windows from a clean start
    record_agc_traffic(17);
    wait_agc_count(3, 64);
    read_agc_status();
    wait_agc_count(3, 4096 + 48);
    read_agc_results();
    agc_full_scale_window();
    finish_run();
  endtask

  // MAIN
  // Every piece of bench state is set here at time 0, because netlist runs start the bench's variables at random.
  function automatic void initialize_bench();
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    edge_count = 0;
    in_drive_phase = 1'b0;
    rec_ready = 1'b0;
    s_axi_awaddr = '0;
    s_axi_awvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_araddr = '0;
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b0;
    snap_in = '0;
    for (int b = 0; b < 4; b++) adc_drive[b] = '0;
    test_name = "workload";
    failed = 1'b0;
    passed = 1'b0;
    watchdog_cycles = 60000;
    bench_seed = 32'h1234_5678;
    hb_coeffs = 9;
    g0 = 0;
    core_in_reset = 1'b1;
    core_assert_cycle = 3;
    core_fall_edge = 0;
    core_release_cycle = NEVER;
    core_assert_pending = 1'b0;
    cfg_reset_from = 3;
    cfg_reset_to = NEVER;
    deferred_mismatch = "";
    dma_mode = DMA_STOP;
    dma_percent = 100;
    dma_gap = 4;
    dma_gap_counter = 0;
    dma_stall_word = -1;
    dma_previous_valid = 1'b0;
    script_from = NEVER;
    script_to = NEVER;
    snap_seed = 32'h0BAD_5EED;
    snap_pattern = 0;
    snap_latency_min = 99;
    snap_latency_max = -1;
    snap_traced = 0;
    snap_check_from = 6;
    snap_value = '0;
    adc_identical = 1'b0;
    adc_impulse_period = 0;
    axi_abort = 1'b0;
    axi_checks = 1'b1;
    axi_start_now = 1'b0;
    axi_last_response = -1;
    axi_last_data = '0;
    axi_last_accept = -1;
    axi_last_rise = -1;
    release_parity = -1;
    accepted = 0;
    records_delivered = 0;
    first_sample_instant = 0;
    last_sample_instant = 0;
    sample_bits = 0;
    read_latency_max = 0;
    backlog_max = 0;
    backlog_limit = 0;
    backlog_check_from = NEVER;
    latency_pending = 1'b0;
    last_accept_cycle = 0;
    measure_band_latency = 1'b0;
    band_latency_spread = 0;
    port_index = 0;
    port_holding = 1'b0;
    port_held_data = '0;
    port_held_last = 1'b0;
    port_offer_cycle = 0;
    port_record = null;
    for (int i = 0; i < 4096; i++) begin
      memory_image[i] = '0;
      memory_known[i] = 8'h00;
    end
    for (int i = 0; i < 16; i++) snap_history[i] = '0;
    for (int i = 0; i < 64; i++) port_words[i] = '0;
    fetch_target = null;
    fetch_ready_low = 1'b0;
    for (int i = 0; i < 64; i++) begin
      fetch_offer[i] = NEVER;
      fetch_accept[i] = NEVER;
    end
    for (int b = 0; b < 4; b++) begin
      adc_seed[b] = 32'h9E37_79B9 * unsigned'(b + 1) + 32'h7F4A_7C15;
      adc_amplitude[b] = 300 + 60 * b;
      for (int i = 0; i < CODE_RING; i++) code_ring[b][i] = 0;
      for (int i = 0; i < 64; i++) begin
        mix_i0[b][i] = 0;
        mix_q0[b][i] = 0;
        mix_i1[b][i] = 0;
        mix_q1[b][i] = 0;
      end
    end
    model_reset();
  endfunction

  initial begin
    initialize_bench();
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("test=%s", test_name));
    build_tables();
    note($sformatf("run %s, clk period %0.4f ns", test_name, period_ns));
    start_run();
    case (test_name)
      "workload": run_workload();
      "modes": run_modes();
      "band_enable": run_band_enable();
      "no_band": run_no_band();
      "overflow": run_overflow();
      "pull_dma": run_pull_dma();
      "pause": run_pause();
      "read_latency": run_read_latency();
      "band_latency": run_band_latency();
      "snapshot": run_snapshot();
      "axi": run_axi();
      "resets": run_resets();
      default: fail({"unknown run ", test_name});
    endcase
    if (!failed && !passed) fail("the run ended without a verdict");
  end

endmodule
