// ============================================================================
// rdc_tb_pkg.sv  Stimulus and scoreboard classes of the testbench
// ============================================================================

package rdc_tb_pkg;

  import rdc_pkg::*;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int PARTS          = 4;
  localparam int CHANNELS       = 64;
  localparam int SLOTS          = 128;
  localparam int GATE_BEATS     = BEATS_PER_GATE + 1;
  localparam int GATHER_LATENCY = 5;
  localparam int NONE           = -1000000;

  typedef logic [127:0] word_t;
  typedef logic [511:0] lanes_t;

  // Checks bound into the design
  bit   records_judged = 0;
  int   ends_judged    = 0;
  event gates_sampled;
  int   gates_bound    = 0;
  int   gates_judged   = 0;

  // ==========================================================================
  // Error reporting
  // ==========================================================================

  class reporter;
    static int  errors  = 0;
    static int  shown   = 0;
    static real now_ns  = 0.0;

    static function void error(string msg);
      errors++;
      if (shown < 40) begin
        shown++;
        $display("ERROR %0.3f ns: %s", now_ns, msg);
      end else if (shown == 40) begin
        shown++;
        $display("ERROR further errors not shown");
      end
    endfunction

    static function void note(string msg);
      $display("NOTE  %0.3f ns: %s", now_ns, msg);
    endfunction
  endclass

  // ==========================================================================
  // Stimulus arithmetic
  // ==========================================================================

  function automatic int sat16(int value);
    if (value > 32767)
      return 32767;
    if (value < -32768)
      return -32768;
    return value;
  endfunction

  function automatic logic [31:0] noise_hash(int gate, int bin, int channel);
    logic [31:0] h;
    h = 32'(gate) * 32'd2654435761 + 32'(bin) * 32'd40503
      + 32'(channel) * 32'd97 + 32'd12345;
    h = h ^ (h >> 15);
    h = h * 32'd2246822519;
    h = h ^ (h >> 13);
    return h;
  endfunction

  // Sample of one channel, I low and Q high; amplitude below zero means
  // none. The fine offset adds that many units to I over the 64 channels.
  function automatic logic [31:0] sample_word(int gate, int bin, int channel,
                                              int amplitude, int fine = 0);
    logic [31:0] h;
    int          i;
    int          q;
    h = noise_hash(gate, bin, channel);
    i = int'(h[10:0]) - 1024;
    q = int'(h[21:11]) - 1024;
    if (amplitude >= 0) begin
      i = sat16(i + amplitude + (fine + channel) / CHANNELS);
      q = sat16(q - (amplitude >>> 1));
    end
    return {q[15:0], i[15:0]};
  endfunction

  function automatic int magnitude(logic [31:0] sample);
    int i;
    int q;
    int a;
    int b;
    i = int'($signed(sample[15:0]));
    q = int'($signed(sample[31:16]));
    a = (i < 0) ? -i : i;
    b = (q < 0) ? -q : q;
    if (a > 32767)
      a = 32767;
    if (b > 32767)
      b = 32767;
    return (a > b) ? a + (b >> 1) : b + (a >> 1);
  endfunction

  function automatic int beat_magnitude(word_t beat);
    int total = 0;
    for (int lane = 0; lane < 4; lane++)
      total += magnitude(beat[32*lane +: 32]);
    return total;
  endfunction

  // ==========================================================================
  // Targets
  // ==========================================================================

  class target_table;
    int amplitude_of [longint];
    int fine_of      [longint];

    function longint key(int gate, int bin);
      return longint'(gate) * 128 + longint'(bin);
    endfunction

    function void add(int gate, int bin, int amplitude, int fine = 0);
      amplitude_of[key(gate, bin)] = amplitude;
      fine_of[key(gate, bin)]      = fine;
    endfunction

    function int get(int gate, int bin);
      longint k = key(gate, bin);
      return amplitude_of.exists(k) ? amplitude_of[k] : -1;
    endfunction

    function int get_fine(int gate, int bin);
      longint k = key(gate, bin);
      return fine_of.exists(k) ? fine_of[k] : 0;
    endfunction

    // Count bins from first, step apart, modulo 128
    function void cluster(int gate, int first, int count, int amplitude,
                          int step = 1);
      for (int n = 0; n < count; n++)
        add(gate, (first + n * step) % BINS, amplitude);
    endfunction
  endclass

  // ==========================================================================
  // Ingest packets
  // ==========================================================================

  typedef enum int {PK_GATE, PK_CONFIG, PK_OTHER} packet_kind_e;

  class packet;
    packet_kind_e kind;
    int           gate;
    int           samples;
    int           extra;
    int           payload;
    logic [15:0]  scale;
    logic [21:0]  floor;
    real          start_ns;
    int           gap_every;
    logic [23:0]  header_gate;

    function new(packet_kind_e kind = PK_GATE, int gate = 0);
      this.kind          = kind;
      this.gate          = gate;
      this.header_gate   = 24'(gate);
      this.samples       = BEATS_PER_GATE;
      this.extra         = 0;
      this.payload       = 1;
      this.scale         = SCALE_RESET;
      this.floor         = FLOOR_RESET;
      this.start_ns      = 0.0;
      this.gap_every     = 0;
    endfunction

    function int beats();
      case (kind)
        PK_GATE: return 1 + samples + extra;
        default: return 1 + payload;
      endcase
    endfunction

    function word_t beat(int index, target_table targets);
      word_t data;
      int    bin;
      int    quad;
      int    amplitude;
      int    fine;
      data = '0;
      if (index == 0) begin
        case (kind)
          PK_GATE:   data[127:124] = TYPE_GATE;
          PK_CONFIG: data[127:124] = TYPE_CONFIG;
          default:   data[127:124] = 4'h3;
        endcase
        // Reserved header bits carry a pattern, the datasheet says ignored
        data[123:24] = {25{4'hA}};
        data[23:0]   = header_gate;
        if (kind == PK_CONFIG)
          data[23:0] = 24'h0;
        return data;
      end
      if (kind == PK_CONFIG) begin
        if (index == 1) begin
          data[15:0]  = scale;
          data[53:32] = floor;
        end else begin
          data = {4{32'h5A5A_0F0F}};
        end
        return data;
      end
      if (kind == PK_OTHER || index > samples)
        return {4{32'h0123_0000 + 32'(index)}};
      bin       = (index - 1) / BEATS_PER_BIN;
      quad      = (index - 1) % BEATS_PER_BIN;
      amplitude = targets.get(gate, bin);
      fine      = targets.get_fine(gate, bin);
      for (int lane = 0; lane < 4; lane++)
        data[32*lane +: 32] = sample_word(gate, bin, 4 * quad + lane, amplitude, fine);
      return data;
    endfunction
  endclass

  // ==========================================================================
  // Gather requests
  // ==========================================================================

  class request;
    int  window;
    int  gate;
    int  bin;
    int  orient;
    int  index;
    real not_before_ns;
    int  accept_edge;
    real accept_ns;
    int  epoch;
    int  group;

    function new(int window, int gate, int bin, int orient, int index,
                 int group = 0);
      this.window        = window;
      this.gate          = gate;
      this.bin           = bin;
      this.orient        = orient;
      this.index         = index;
      this.group         = group;
      this.not_before_ns = 0.0;
    endfunction
  endclass

  // ==========================================================================
  // Gates seen at the ports
  // ==========================================================================

  class gate_rec;
    int          gate;
    int          part;
    int          window;
    real         head_ns;
    real         end_ns;
    int          samples;
    bit          complete;
    bit          early;
    bit          cut;
    bit          uncertain;
    word_t       words [];
    int          sums [BINS];
    gate_rec     train;

    function new(int gate, int part, real head_ns, gate_rec train);
      this.gate    = gate;
      this.part    = part;
      this.window  = gate / WINDOW_GATES;
      this.head_ns = head_ns;
      this.end_ns  = 0.0;
      this.train   = train;
      words        = new[BEATS_PER_GATE];
      foreach (sums[b])
        sums[b] = 0;
    endfunction

    function void add(word_t data);
      words[samples] = data;
      sums[samples / BEATS_PER_BIN] += beat_magnitude(data);
      samples++;
    endfunction

    // Keep bitmap with the given configuration, before any pool limit
    function logic [127:0] keep(logic [15:0] scale, logic [21:0] floor);
      logic [127:0] bitmap;
      longint       training;
      longint       threshold;
      bitmap = '0;
      if (train == null)
        return bitmap;
      for (int b = 0; b < BINS; b++) begin
        training = 0;
        for (int d = 2; d <= 13; d++)
          training += longint'(train.sums[(b + d) % BINS]) + longint'(train.sums[(b - d + BINS) % BINS]);
        threshold = (longint'(scale) * training) >>> 12;
        if (threshold < longint'(floor))
          threshold = longint'(floor);
        if (longint'(sums[b]) > threshold)
          bitmap[b] = 1'b1;
      end
      return bitmap;
    endfunction

    // Upper bound on cells this gate can have written before it was cut
    function int partial_cells(logic [15:0] scale, logic [21:0] floor);
      logic [127:0] bitmap = keep(scale, floor);
      int           count  = 0;
      for (int b = 0; b < samples / BEATS_PER_BIN; b++)
        count += int'(bitmap[b]);
      return count;
    endfunction

    function lanes_t subarray(int bin, int orient, int index);
      lanes_t data;
      int     word;
      for (int j = 0; j < 4; j++) begin
        word = (orient == 0) ? 4 * index + j : index + 4 * j;
        data[128*j +: 128] = words[BEATS_PER_BIN * bin + word];
      end
      return data;
    endfunction
  endclass

  // ==========================================================================
  // Configurations seen on port 0
  // ==========================================================================

  class config_rec;
    logic [15:0] scale;
    logic [21:0] floor;
    real         first_ns;
    real         last_ns;
    bit          stamped;
    bit          dropped;
    bit          direct;
    int          e_lo;
    int          e_hi;

    function new(real first_ns);
      this.first_ns = first_ns;
      this.last_ns  = first_ns;
      this.scale    = SCALE_RESET;
      this.floor    = FLOOR_RESET;
      this.stamped  = 0;
      this.dropped  = 0;
      this.direct   = 0;
    endfunction
  endclass

  class header_rec;
    int  part;
    int  window;
    real at_ns;
    bit  lost;
    bit  trained;

    function new(int part, int window, real at_ns, bit lost, bit trained);
      this.part    = part;
      this.window  = window;
      this.at_ns   = at_ns;
      this.lost    = lost;
      this.trained = trained;
    endfunction
  endclass

  // ==========================================================================
  // Windows announced on gth_win_*
  // ==========================================================================

  class window_rec;
    int           window;
    int           last_edge;
    real          announced_ns;
    logic [127:0] stored [BITMAP_GATES];
    int           dropped [BITMAP_GATES];
    bit           lost [BITMAP_GATES];
    bit           closed_seen;
    int           open_kept;

    function new(int window);
      this.window      = window;
      this.closed_seen = 0;
      this.open_kept   = 0;
    endfunction
  endclass

  // ==========================================================================
  // Scoreboard
  // ==========================================================================

  typedef enum int {ST_HEADER, ST_GATE, ST_CONFIG, ST_DROP} parse_e;
  typedef enum int {RS_OPEN, RS_CLOSED, RS_EITHER} readable_e;

  class scoreboard;

    // Delivery allowance from a port to the top, and the record deadline
    real          band_ns;
    real          record_ns;
    real          gate_ns;

    int           epoch;
    parse_e       state [PARTS];
    gate_rec      open_gate [PARTS];
    gate_rec      last_done [PARTS];
    real          disturbed_ns [PARTS];
    bit           held [PARTS];
    config_rec    open_config;
    bit           config_pushed;

    int           last_number;
    bit           numbered;

    gate_rec      gates [int];
    header_rec    headers [$];
    config_rec    configs [$];
    window_rec    windows [int];
    int           announced [$];

    // Results kept for the vector check and the figures
    logic [127:0] keep_log [int];
    int           closed_count;
    int           open_count;
    int           kept_count;

    function new(real period_ns);
      band_ns      = 150.0 * period_ns;
      record_ns    = 400.0 * period_ns;
      gate_ns      = 2.0 * period_ns * GATE_BEATS;
      epoch        = 0;
      closed_count = 0;
      open_count   = 0;
      kept_count   = 0;
      numbered     = 0;
      for (int p = 0; p < PARTS; p++) begin
        state[p]        = ST_HEADER;
        open_gate[p]    = null;
        last_done[p]    = null;
        disturbed_ns[p] = -1.0e9;
        held[p]         = 0;
      end
    endfunction

    // ------------------------------------------------------------------------
    // Port traffic
    // ------------------------------------------------------------------------

    // A header carries the gate number modulo 2^24. The bench counts on
    // across the wrap and takes the number nearest the last header, so the
    // windows it compares keep their order. The first header after a core
    // reset is taken as it stands.
    function int unwrap(logic [23:0] shown);
      logic [23:0] step;
      if (!numbered) begin
        numbered    = 1;
        last_number = int'(shown);
        return last_number;
      end
      step        = shown - last_number[23:0];
      last_number = last_number + int'($signed(step));
      return last_number;
    endfunction

    function void beat(int p, word_t data, bit last, real at_ns);
      gate_rec   g;
      header_rec header;
      int      number;
      case (state[p])
        ST_HEADER: begin
          if (data[127:124] == TYPE_GATE) begin
            if (int'(data[23:0]) % PARTS == p) begin
              number = unwrap(data[23:0]);
              g = new(number, p, at_ns, last_done[p]);
              open_gate[p] = g;
              gates[number] = g;
              header = new(p, g.window, at_ns, 0, last_done[p] != null && !last);
              headers.push_back(header);
              state[p] = ST_GATE;
              if (last)
                end_early(p, at_ns);
            end else begin
              state[p] = last ? ST_HEADER : ST_DROP;
            end
          end else if (data[127:124] == TYPE_CONFIG && p == 0 && !last) begin
            open_config   = new(at_ns);
            config_pushed = 0;
            state[p]      = ST_CONFIG;
          end else begin
            state[p] = last ? ST_HEADER : ST_DROP;
          end
        end

        ST_GATE: begin
          g = open_gate[p];
          g.add(data);
          if (g.samples == BEATS_PER_GATE) begin
            g.complete   = 1;
            g.end_ns     = at_ns;
            last_done[p] = g;
            open_gate[p] = null;
            state[p]     = last ? ST_HEADER : ST_DROP;
          end else if (last) begin
            end_early(p, at_ns);
          end
        end

        ST_CONFIG: begin
          if (!config_pushed) begin
            open_config.scale = data[15:0];
            open_config.floor = data[53:32];
            configs.push_back(open_config);
            config_pushed = 1;
          end
          open_config.last_ns = at_ns;
          if (last) begin
            open_config = null;
            state[p]    = ST_HEADER;
          end
        end

        ST_DROP:
          if (last)
            state[p] = ST_HEADER;
      endcase
    endfunction

    // A beat accepted after a reset pin fell, before the reset acted. It
    // belongs to the packet in progress and is lost with it, but still moves
    // the packet boundary unless both domains are in reset. Its header may
    // still reach the top, and is taken as trained because the partition
    // loses its training only when the reset acts.
    function void lost_beat(int p, word_t data, bit last, real at_ns, bit joint);
      header_rec header;
      if (state[p] == ST_HEADER && data[127:124] == TYPE_GATE
          && int'(data[23:0]) % PARTS == p) begin
        header = new(p, unwrap(data[23:0]) / WINDOW_GATES, at_ns, 1, !last);
        headers.push_back(header);
      end
      if (joint)
        return;
      if (last)
        state[p] = ST_HEADER;
      else
        state[p] = ST_DROP;
    endfunction

    function void end_early(int p, real at_ns);
      gate_rec g = open_gate[p];
      g.early      = 1;
      g.end_ns     = at_ns;
      last_done[p] = null;
      open_gate[p] = null;
      state[p]     = ST_HEADER;
    endfunction

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------

    // A reset of one domain alone keeps the engine's packet boundaries, so a
    // packet in progress is discarded to its last beat. After both domains
    // were in reset together the next beat is a header.
    function void reset_partition(int p, real at_ns, bit both = 0);
      if (open_gate[p] != null) begin
        open_gate[p].cut    = 1;
        open_gate[p].end_ns = at_ns;
      end
      if (last_done[p] != null)
        if (last_done[p].end_ns > at_ns - band_ns)
          last_done[p].uncertain = 1;
      if (state[p] == ST_CONFIG && config_pushed)
        configs.delete(configs.size() - 1);
      open_gate[p]    = null;
      last_done[p]    = null;
      state[p]        = (both || state[p] == ST_HEADER) ? ST_HEADER : ST_DROP;
      disturbed_ns[p] = at_ns;
    endfunction

    function void reset_core(real at_ns, bit both [PARTS]);
      for (int p = 0; p < PARTS; p++)
        reset_partition(p, at_ns, both[p]);
      open_config = null;
      numbered    = 0;
      epoch++;
      gates.delete();
      headers.delete();
      configs.delete();
      windows.delete();
    endfunction

    // ------------------------------------------------------------------------
    // Configuration in force for a window
    // ------------------------------------------------------------------------

    // Highest header window the top can hold at a time, NONE before any
    // header. Port 0 headers before a configuration are known to be in.
    function void highest(real lo_ns, real hi_ns, real port0_ns,
                          output int h_lo, output int h_hi);
      h_lo = NONE;
      h_hi = NONE;
      foreach (headers[i]) begin
        header_rec h = headers[i];
        bit        in_lo;
        bit        in_hi;
        if (h.lost) begin
          in_lo = 0;
          in_hi = h.at_ns <= hi_ns;
        end else if (h.part == 0 && port0_ns >= 0.0) begin
          in_lo = h.at_ns < port0_ns;
          in_hi = in_lo;
        end else begin
          in_lo = h.at_ns <= lo_ns;
          in_hi = h.at_ns <= hi_ns;
        end
        if (in_lo)
          h_lo = (h.window > h_lo) ? h.window : h_lo;
        if (in_hi)
          h_hi = (h.window > h_hi) ? h.window : h_hi;
      end
    endfunction

    // With no header at the top since the core reset the configuration is
    // active at once and holds for every window. When a header may or may
    // not have been in, the windows below E stay open to either.
    function void stamp(config_rec c, real lo_ns, real hi_ns, real port0_ns);
      int h_lo;
      int h_hi;
      if (c.stamped)
        return;
      highest(lo_ns, hi_ns, port0_ns, h_lo, h_hi);
      c.e_lo    = (h_lo == NONE) ? NONE : h_lo + 2;
      c.e_hi    = (h_hi == NONE) ? NONE : h_hi + 2;
      c.direct  = (h_hi == NONE);
      c.stamped = 1;
    endfunction

    function real first_header_from(int window, int p);
      foreach (headers[i])
        if (headers[i].window >= window && (p < 0 || headers[i].part == p)
            && !headers[i].lost)
          return headers[i].at_ns;
      return 1.0e12;
    endfunction

    // A pending configuration becomes active once every live partition has
    // sent a header of its window or later
    function real activation(config_rec c);
      real all = 0.0;
      if (c.direct)
        return c.first_ns;
      for (int p = 0; p < PARTS; p++) begin
        real t;
        if (held[p])
          continue;
        t = first_header_from(c.e_hi, p);
        all = (t > all) ? t : all;
      end
      return all;
    endfunction

    // Pending and held configurations in arrival order. A configuration that
    // arrives while one is pending is held, a later one replaces it, and the
    // held one is stamped when the pending one becomes active.
    function void resolve();
      int  pend = -1;
      int  held = -1;
      real t_act;
      foreach (configs[k]) begin
        config_rec c = configs[k];
        while (pend >= 0) begin
          t_act = activation(configs[pend]);
          if (t_act + band_ns < c.first_ns) begin
            pend = -1;
            if (held >= 0) begin
              stamp(configs[held], t_act - band_ns, t_act + band_ns, -1.0);
              pend = held;
              held = -1;
            end
          end else begin
            if (t_act <= c.last_ns + band_ns)
              reporter::error($sformatf("bench: configuration %0d arrives as the pending one becomes active", k));
            break;
          end
        end
        if (pend < 0) begin
          stamp(c, c.first_ns - band_ns, c.last_ns + band_ns, c.first_ns);
          pend = c.direct ? -1 : k;
        end else begin
          if (held >= 0)
            configs[held].dropped = 1;
          held = k;
        end
      end
      if (pend >= 0 && held >= 0) begin
        t_act = activation(configs[pend]);
        if (t_act < 1.0e12)
          stamp(configs[held], t_act - band_ns, t_act + band_ns, -1.0);
      end
    endfunction

    // Candidates: the configuration known to apply, and one that may
    function void candidates(int window, output config_rec sure,
                             output config_rec maybe);
      sure  = null;
      maybe = null;
      resolve();
      foreach (configs[k]) begin
        config_rec c = configs[k];
        if (c.dropped)
          continue;
        if (!c.stamped)
          break;
        if (window >= c.e_hi) begin
          sure  = c;
          maybe = null;
        end else if (window >= c.e_lo) begin
          maybe = c;
        end
      end
    endfunction

    // ------------------------------------------------------------------------
    // Window records
    // ------------------------------------------------------------------------

    function int full_window(int low);
      int best = NONE;
      foreach (gates[g]) begin
        int w = gates[g].window;
        if (w % 16 == low && w > best)
          best = w;
      end
      return best;
    endfunction

    // The window that a request names with its low four bits. A window that
    // takes no set leaves the set to the older window there, which stays
    // readable until a header with training data reclaims it, so a request
    // names the newest window with those bits that takes a set.
    function int named_window(int low);
      int newest = full_window(low);
      int best   = NONE;
      if (newest == NONE || takes_set(newest))
        return newest;
      foreach (gates[g]) begin
        int older = gates[g].window;
        if (older % 16 == low && older < newest && older > best)
          if (takes_set(older))
            best = older;
      end
      return (best == NONE) ? newest : best;
    endfunction

    function bit may_be_missing(int p, real at_ns);
      return held[p] || (at_ns - disturbed_ns[p] < 3.0 * gate_ns);
    endfunction

    // The partition has moved past the window without sending its gate
    function bit skipped(int p, int window, real at_ns);
      foreach (headers[i])
        if (headers[i].part == p && headers[i].window > window
            && headers[i].at_ns <= at_ns && !headers[i].lost)
          return 1;
      return 0;
    endfunction

    function bit excused(int p, int window, real at_ns);
      return may_be_missing(p, at_ns) || skipped(p, window, at_ns);
    endfunction

    // First header that reclaims the set of the window, lost ones optional.
    // A header without training data leaves a set that holds an older
    // window as it is.
    function real reclaim_ns(int window, bit with_lost);
      real first = 1.0e12;
      foreach (headers[i])
        if (headers[i].window >= window + 2 && (headers[i].window - window) % 2 == 0
            && headers[i].trained && (with_lost || !headers[i].lost)
            && headers[i].at_ns < first)
          first = headers[i].at_ns;
      return first;
    endfunction

    // A window takes its set at a header with training data, or at a header
    // that finds the set empty after the core reset. Only a window whose
    // every header lacks training data and came surely after a header of
    // another window of the set takes none.
    function bit takes_set(int window);
      real first = 1.0e12;
      bit  seen  = 0;
      foreach (headers[i])
        if (headers[i].window == window) begin
          if (headers[i].trained)
            return 1;
          seen = 1;
          if (headers[i].at_ns < first)
            first = headers[i].at_ns;
        end
      if (!seen)
        return 1;
      foreach (headers[i])
        if (headers[i].window != window && (headers[i].window - window) % 2 == 0
            && !headers[i].lost && headers[i].at_ns < first - band_ns)
          return 0;
      return 1;
    endfunction

    // A later window of the same set has sent its records
    function bit replaced(int window, int rsp_edge);
      foreach (windows[w])
        if (w >= window + 2 && (w - window) % 2 == 0 && windows[w].last_edge < rsp_edge)
          return 1;
      return 0;
    endfunction

    // Match the records of one window against one configuration. A lost
    // record shows nothing of the gate.
    function bit match_window(int window, logic [127:0] stored [BITMAP_GATES],
                              int dropped [BITMAP_GATES], bit lost [BITMAP_GATES],
                              logic [15:0] scale, logic [21:0] floor, real at_ns,
                              bit report);
      logic [127:0] expect_keep [WINDOW_GATES];
      bit           exact [WINDOW_GATES];
      int           total_keep   = 0;
      int           total_stored = 0;
      int           abandoned    = 0;
      bit           ok           = 1;
      string        msg;

      for (int g = 0; g < WINDOW_GATES; g++) begin
        int      number = window * WINDOW_GATES + g;
        gate_rec rec    = gates.exists(number) ? gates[number] : null;
        int      p      = number % PARTS;
        expect_keep[g] = '0;
        exact[g]       = 1;
        if (rec == null) begin
          if (!excused(p, window, at_ns)) begin
            ok = 0;
            if (report)
              reporter::error($sformatf("window %0d readable without gate %0d", window, number));
          end
        end else if (rec.complete) begin
          expect_keep[g] = rec.keep(scale, floor);
          if (rec.uncertain)
            exact[g] = 0;
        end else if (rec.cut || rec.early) begin
          if (rec.train != null)
            abandoned += rec.partial_cells(scale, floor);
        end else if (!excused(p, window, at_ns)) begin
          ok = 0;
          if (report)
            reporter::error($sformatf("window %0d readable before gate %0d ended", window, number));
        end
        total_keep += $countones(expect_keep[g]);
        total_stored += $countones(stored[g]);
      end

      for (int g = 0; g < WINDOW_GATES; g++) begin
        int kept_bits = $countones(expect_keep[g]);
        int stored_bits = $countones(stored[g]);
        if (lost[g]) begin
          exact[g] = 0;
        end else if ((stored[g] & ~expect_keep[g]) != '0) begin
          ok = 0;
          if (report)
            reporter::error($sformatf("window %0d gate %0d stored %032h, kept only %032h",
                                      window, g, stored[g], expect_keep[g]));
        end else if (!exact[g]) begin
          if (stored[g] != '0 && stored_bits + dropped[g] != kept_bits) begin
            ok = 0;
            if (report)
              reporter::error($sformatf("window %0d gate %0d stored %0d dropped %0d of %0d",
                                        window, g, stored_bits, dropped[g], kept_bits));
          end
        end else if (total_keep + abandoned <= SLOTS) begin
          if (stored[g] != expect_keep[g] || dropped[g] != 0) begin
            ok = 0;
            if (report)
              reporter::error($sformatf("window %0d gate %0d bitmap %032h dropped %0d, expected %032h dropped 0",
                                        window, g, stored[g], dropped[g], expect_keep[g]));
          end
        end else if (stored_bits + dropped[g] != kept_bits) begin
          ok = 0;
          if (report)
            reporter::error($sformatf("window %0d gate %0d stored %0d dropped %0d of %0d kept",
                                      window, g, stored_bits, dropped[g], kept_bits));
        end
      end

      if (total_stored > SLOTS) begin
        ok = 0;
        if (report)
          reporter::error($sformatf("window %0d stores %0d cells", window, total_stored));
      end
      if (abandoned == 0 && total_keep > SLOTS && total_stored != SLOTS) begin
        bit all_exact = 1;
        for (int g = 0; g < WINDOW_GATES; g++)
          all_exact &= exact[g];
        if (all_exact) begin
          ok = 0;
          if (report)
            reporter::error($sformatf("window %0d over-full with %0d kept but %0d stored",
                                      window, total_keep, total_stored));
        end
      end
      return ok;
    endfunction

    function void window_records(int low, logic [127:0] stored [BITMAP_GATES],
                                 int dropped [BITMAP_GATES], int last_edge,
                                 real at_ns);
      int        window = full_window(low);
      config_rec sure;
      config_rec maybe;
      logic [15:0] scale;
      logic [21:0] floor;
      bit        fit_sure;
      bit        fit_maybe;
      window_rec rec;

      if (window == NONE) begin
        reporter::error($sformatf("records for window %0d, no gate of it was sent", low));
        return;
      end
      if (windows.exists(window)) begin
        reporter::error($sformatf("window %0d announced twice", window));
        return;
      end
      if (!takes_set(window))
        reporter::error($sformatf("records of window %0d, whose headers had no training data and found its set in use",
                                  window));

      rec = new(window);
      rec.last_edge    = last_edge;
      rec.announced_ns = at_ns;
      for (int g = 0; g < BITMAP_GATES; g++) begin
        rec.stored[g]  = stored[g];
        rec.dropped[g] = dropped[g];
        rec.lost[g]    = g < WINDOW_GATES && stored[g] == '0 && dropped[g] == 255;
      end
      windows[window] = rec;
      announced.push_back(window);

      // A window whose set is reclaimed before its first record sends no
      // records, so a group never starts with a lost record
      if (rec.lost[0])
        reporter::error($sformatf("records of window %0d start with a lost one, its set was reclaimed before its first record",
                                  window));

      // Records read after a reclaim are lost, and so is every later one
      for (int g = 0; g < WINDOW_GATES; g++)
        if (rec.lost[g]) begin
          if (reclaim_ns(window, 1) > at_ns)
            reporter::error($sformatf("window %0d gate %0d record lost, no header with training data reclaimed the set",
                                      window, g));
          for (int later = g + 1; later < WINDOW_GATES; later++)
            if (!rec.lost[later])
              reporter::error($sformatf("window %0d gate %0d record not lost after gate %0d was",
                                        window, later, g));
          break;
        end

      candidates(window, sure, maybe);
      scale = (sure == null) ? SCALE_RESET : sure.scale;
      floor = (sure == null) ? FLOOR_RESET : sure.floor;
      fit_sure = match_window(window, stored, dropped, rec.lost, scale, floor, at_ns, 0);
      fit_maybe = 0;
      if (maybe != null)
        fit_maybe = match_window(window, stored, dropped, rec.lost, maybe.scale, maybe.floor, at_ns, 0);

      if (maybe != null && fit_maybe && !fit_sure)
        maybe.e_hi = window;
      else if (maybe != null && fit_sure && !fit_maybe)
        maybe.e_lo = window + 1;
      else if (!fit_sure && !fit_maybe) begin
        if (maybe != null)
          reporter::note($sformatf("window %0d fits neither configuration, report against the earlier", window));
        void'(match_window(window, stored, dropped, rec.lost, scale, floor, at_ns, 1));
      end

      for (int g = 0; g < WINDOW_GATES; g++) begin
        int number = window * WINDOW_GATES + g;
        if (gates.exists(number))
          if (gates[number].complete)
            keep_log[number] = gates[number].keep(
                (fit_maybe && !fit_sure) ? maybe.scale : scale,
                (fit_maybe && !fit_sure) ? maybe.floor : floor);
      end
    endfunction

    // Deadline for records once every gate of a window has ended cleanly
    function bit overdue(int window, real now_ns);
      real last = 0.0;
      if (windows.exists(window))
        return 0;
      for (int g = 0; g < WINDOW_GATES; g++) begin
        int number = window * WINDOW_GATES + g;
        if (!gates.exists(number))
          return 0;
        if (!gates[number].complete || gates[number].uncertain)
          return 0;
        if (gates[number].end_ns > last)
          last = gates[number].end_ns;
      end
      if (!takes_set(window) || reclaim_ns(window, 1) < last + record_ns)
        return 0;
      return now_ns > last + record_ns;
    endfunction

    // ------------------------------------------------------------------------
    // Gather responses
    // ------------------------------------------------------------------------

    // Earliest time the window can have become readable
    function real possible_ns(int window, real at_ns);
      real last = 0.0;
      for (int g = 0; g < WINDOW_GATES; g++) begin
        int number = window * WINDOW_GATES + g;
        int p      = number % PARTS;
        real ended = 0.0;
        if (gates.exists(number))
          ended = gates[number].end_ns;
        if (ended > 0.0) begin
          if (ended > last)
            last = ended;
        end else if (!excused(p, window, at_ns)) begin
          return 1.0e12;
        end
      end
      return last;
    endfunction

    function readable_e readable(request req, int rsp_edge, real rsp_ns,
                                 output int window);
      real reclaim;
      real surely;
      window = named_window(req.window);
      if (window == NONE || !takes_set(window))
        return RS_CLOSED;
      reclaim = reclaim_ns(window, 1);
      surely  = reclaim_ns(window, 0);
      if (replaced(window, rsp_edge) || surely + band_ns < req.accept_ns)
        return RS_CLOSED;
      if (windows.exists(window)) begin
        if (req.accept_edge <= windows[window].last_edge)
          return (req.accept_ns < possible_ns(window, req.accept_ns)) ? RS_CLOSED : RS_EITHER;
        if (reclaim >= rsp_ns)
          return RS_OPEN;
        return RS_EITHER;
      end
      if (req.accept_ns < possible_ns(window, req.accept_ns))
        return RS_CLOSED;
      return RS_EITHER;
    endfunction

    function void response(request req, int rsp_edge, real rsp_ns, bit kept,
                           bit closed, logic [3:0] window_out, lanes_t data);
      int        window;
      readable_e status;
      bit        open_ok;
      bit        closed_ok;
      bit        want_kept;
      lanes_t    want;
      string     what;

      what = $sformatf("request w%0d g%0d b%0d o%0d i%0d", req.window, req.gate,
                       req.bin, req.orient, req.index);
      if (window_out != 4'(req.window))
        reporter::error($sformatf("%s answered for window %0d", what, window_out));
      if ((closed || !kept) && data != '0)
        reporter::error($sformatf("%s: data not zero with kept %0b closed %0b", what, kept, closed));
      if (kept && closed)
        reporter::error($sformatf("%s: kept and closed together", what));

      status    = readable(req, rsp_edge, rsp_ns, window);
      want_kept = 0;
      want      = '0;
      if (status != RS_CLOSED && req.gate < WINDOW_GATES) begin
        window_rec w = windows.exists(window) ? windows[window] : null;
        bit stored = 0;
        if (w != null)
          stored = w.stored[req.gate][req.bin];
        if (stored) begin
          int number = window * WINDOW_GATES + req.gate;
          want_kept = 1;
          if (gates.exists(number))
            want = gates[number].subarray(req.bin, req.orient, req.index);
          else
            reporter::error($sformatf("%s: stored bit for a gate never sent", what));
        end
      end

      open_ok   = !closed && kept == want_kept && (!kept || data == want);
      closed_ok = closed && !kept;
      if (status == RS_OPEN && !windows.exists(window))
        open_ok = 0;

      case (status)
        RS_OPEN:
          if (!open_ok) begin
            if (closed)
              reporter::error($sformatf("%s closed, window %0d readable", what, window));
            else if (kept != want_kept)
              reporter::error($sformatf("%s kept %0b, expected %0b", what, kept, want_kept));
            else
              reporter::error($sformatf("%s data %0h, expected %0h", what, data, want));
          end
        RS_CLOSED:
          if (!closed_ok)
            reporter::error($sformatf("%s not closed (kept %0b), window %0d not readable",
                                      what, kept, window));
        default:
          if (!open_ok && !closed_ok) begin
            if (kept != want_kept)
              reporter::error($sformatf("%s kept %0b, expected %0b or closed", what, kept, want_kept));
            else
              reporter::error($sformatf("%s data %0h, expected %0h or closed", what, data, want));
          end
      endcase

      if (closed) begin
        closed_count++;
        if (window != NONE && windows.exists(window))
          if (req.accept_edge > windows[window].last_edge)
            windows[window].closed_seen = 1;
      end else begin
        open_count++;
        if (window != NONE && windows.exists(window)) begin
          if (windows[window].closed_seen)
            reporter::error($sformatf("%s open after the window was closed", what));
          if (kept)
            windows[window].open_kept++;
        end
      end
      if (kept)
        kept_count++;
    endfunction

  endclass

endpackage
