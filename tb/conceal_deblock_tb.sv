`timescale 1ns/1ps

module conceal_deblock_tb;

  localparam int MAX_BEATS = 65536;
  localparam int MAX_RING = 4096;
  localparam int MAX_PICTURES = 1024;
  localparam int MAX_EXPECT = 65536;
  localparam int MAX_POISON = 4096;
  localparam int MAX_OUTSTANDING = 32;
  localparam int EARLY_LEFT_BEATS = 34;
  localparam real RESET_NS = 200.0;
  localparam real SETTLE_NS = 1000.0;
  localparam real RING_HALF_NS = 10.0;

  localparam byte unsigned ADDR_ID = 8'h00;
  localparam byte unsigned ADDR_WIDTH = 8'h02;
  localparam byte unsigned ADDR_HEIGHT = 8'h03;
  localparam byte unsigned ADDR_COMMIT = 8'h1C;
  localparam byte unsigned ADDR_STATUS = 8'h20;
  localparam byte unsigned ADDR_PICTURES = 8'h21;
  localparam byte unsigned ADDR_CONCEALED_LO = 8'h22;
  localparam byte unsigned ADDR_CONCEALED_HI = 8'h23;
  localparam byte unsigned ADDR_WRITE_ERRORS = 8'h24;

  localparam int KIND_DONE = 0;
  localparam int KIND_READ_ERROR = 1;
  localparam int KIND_WRITE_ERROR = 2;
  localparam int KIND_STREAM_ERROR = 3;
  localparam int KIND_CONCEALED = 4;

  // ports
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic rec_valid = 1'b0;
  logic rec_ready;
  logic [127:0] rec_pixels = '0;
  logic [63:0] rec_side = '0;
  logic [31:0] fs_araddr;
  logic fs_arlen;
  logic fs_arvalid;
  logic fs_arready = 1'b0;
  logic [127:0] fs_rdata = '0;
  logic [1:0] fs_rresp = '0;
  logic fs_rlast = 1'b0;
  logic fs_rvalid = 1'b0;
  logic fs_rready;
  logic [31:0] fs_awaddr;
  logic fs_awvalid;
  logic fs_awready = 1'b0;
  logic [127:0] fs_wdata;
  logic fs_wvalid;
  logic fs_wready = 1'b0;
  logic [1:0] fs_bresp = '0;
  logic fs_bvalid = 1'b0;
  logic fs_bready;
  logic host_irq;
  logic [3:0] host_status;
  logic [7:0] ring_in_data = '0;
  logic ring_in_valid = 1'b0;
  logic [7:0] ring_out_data;
  logic ring_out_valid;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [8:0] scan_in = '0;
  logic [8:0] scan_out;

  conceal_deblock dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .rec_valid(rec_valid),
    .rec_ready(rec_ready),
    .rec_pixels(rec_pixels),
    .rec_side(rec_side),
    .fs_araddr(fs_araddr),
    .fs_arlen(fs_arlen),
    .fs_arvalid(fs_arvalid),
    .fs_arready(fs_arready),
    .fs_rdata(fs_rdata),
    .fs_rresp(fs_rresp),
    .fs_rlast(fs_rlast),
    .fs_rvalid(fs_rvalid),
    .fs_rready(fs_rready),
    .fs_awaddr(fs_awaddr),
    .fs_awvalid(fs_awvalid),
    .fs_awready(fs_awready),
    .fs_wdata(fs_wdata),
    .fs_wvalid(fs_wvalid),
    .fs_wready(fs_wready),
    .fs_bresp(fs_bresp),
    .fs_bvalid(fs_bvalid),
    .fs_bready(fs_bready),
    .host_irq(host_irq),
    .host_status(host_status),
    .ring_in_data(ring_in_data),
    .ring_in_valid(ring_in_valid),
    .ring_out_data(ring_out_data),
    .ring_out_valid(ring_out_valid),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run options
  string test_name = "clean";
  string case_name;
  string case_dir;
  real clk_period_ns = 8.23;
  int latency = 100;
  int gaps = 0;
  int pause_beat [2] = '{-1, -1};
  int pause_cycles [2] = '{0, 0};
  int seed = 1;
  longint watchdog_cycles = 0;
  bit hold_between = 1'b1;
  bit both_resets_at_beat = 1'b0;
  bit finished = 1'b0;

  // case data
  logic [31:0] params [0:15];
  logic [191:0] stream_beats [0:MAX_BEATS-1];
  logic [23:0] ring_lines [0:MAX_RING-1];
  logic [63:0] picture_lines [0:MAX_PICTURES-1];
  logic [159:0] expect_lines [0:MAX_EXPECT-1];
  logic [31:0] read_poison_lines [0:MAX_POISON-1];
  logic [31:0] write_poison_lines [0:MAX_POISON-1];
  int beat_count;
  int ring_count;
  int picture_count;
  int expect_count;
  int reset_beat;
  int expect_first [0:MAX_PICTURES];
  int last_group;
  bit read_poison [bit [27:0]];
  bit write_poison [bit [27:0]];

  int unsigned rng_state = 32'h1234_5678;

  function automatic int unsigned random_word();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 17;
    rng_state ^= rng_state << 5;
    return rng_state;
  endfunction

  function automatic bit chance(int unsigned one_in);
    return (random_word() % one_in) == 0;
  endfunction

  function automatic void note(string text);
    if (!finished) $display("%s", text);
  endfunction

  function automatic void fail(string reason);
    if (!finished) begin
      finished = 1'b1;
      $display("BENCH FAIL %s (at %0t ps)", reason, $time);
      $finish;
    end
  endfunction

  // register model
  byte unsigned reset_image [0:31];
  byte unsigned desired_image [0:31];
  byte unsigned staging_image [0:31];
  byte unsigned core_image [0:31];

  function automatic bit is_config(int address);
    return (address >= 2 && address <= 5) || (address >= 8 && address <= 24);
  endfunction

  function automatic byte unsigned config_mask(int address);
    case (address)
      2, 3: return 8'h7F;
      4, 8, 12, 16, 20: return 8'hF0;
      24: return 8'h3F;
      default: return is_config(address) ? 8'hFF : 8'h00;
    endcase
  endfunction

  function automatic void load_reset_image();
    for (int i = 0; i < 32; i++) reset_image[i] = 0;
    reset_image[2] = 120;
    reset_image[3] = 68;
    reset_image[4] = 8'h80;
    reset_image[5] = 8'h07;
    reset_image[24] = 26;
  endfunction

  function automatic bit [31:0] core_word(int address);
    return {core_image[address + 3], core_image[address + 2], core_image[address + 1], core_image[address] & 8'hF0};
  endfunction

  // picture geometry and buffers, captured at picture start
  int picture_width;
  int picture_height;
  longint picture_stride;
  longint reference_luma;
  longint reference_chroma;
  bit reference_valid;

  // shared bookkeeping
  longint cycle = 0;
  int groups_requested = 0;
  int groups_committed = -1;
  bit core_config_ok = 1'b0;
  bit recommit_request = 1'b0;
  int started_count = 0;
  int done_count = 0;
  int status_checked = 0;
  int pictures_since_reset = 0;
  int done_before_reset = 0;
  bit core_reset_seen = 1'b0;
  bit picture_open = 1'b0;
  bit picture_checked = 1'b0;
  int picture_ordinal = 0;
  int lost_accepted = 0;
  int misplaced_flags = 0;
  int write_errors_total = 0;
  int write_errors_since_reset = 0;
  int read_errors_total = 0;
  int read_beats = 0;
  longint last_start_cycle = -100;
  realtime irq_times [$];
  realtime core_reset_release = -1.0;
  realtime ring_reset_assert = -1.0;
  realtime ring_reset_release = -1.0;
  bit stream_finished = 1'b0;
  bit core_reset_pending = 1'b0;
  bit rst_released_once = 1'b0;
  bit ring_released_once = 1'b0;
  bit ring_busy = 1'b0;
  bit ring_hold = 1'b0;

  // written locations of the open picture
  int expect_of [bit [27:0]];
  bit written [bit [27:0]];
  bit [127:0] memory [bit [27:0]];

  // workload figure
  longint row_start_cycle;
  bit row_all_lost;
  longint lost_row_cycle = -1;
  int lost_row_width = 0;
  bit lost_row_open = 1'b0;
  longint figure_cycles = -1;
  int figure_width = 0;

  // status event log: event time, and the time by which it must have reached the ring
  typedef struct {
    int kind;
    realtime at;
    realtime deadline;
    bit covered;
  } event_t;

  // one queue for every kind, because Verilator 5.046 drops entries pushed into a queue of an unpacked array
  // through a variable index
  event_t events [$];
  int reports [5];
  int reports_since_ring_reset [5];
  int repeats_allowed [5];
  realtime previous_read_may = 0.0;
  realtime last_concealed_start = -1.0;
  realtime start_times [int];

  function automatic void log_event(int kind);
    event_t record;
    record.at = $realtime;
    record.deadline = (kind == KIND_DONE) ? $realtime : 1.0e18;
    record.kind = kind;
    record.covered = 1'b0;
    events.push_back(record);
  endfunction

  function automatic void close_event_deadlines();
    foreach (events[i])
      if (events[i].deadline > 1.0e17) events[i].deadline = $realtime;
  endfunction

  // a reset may drop events up to the given time that were still on their way to STATUS
  function automatic void excuse_events(realtime limit);
    foreach (events[i])
      if (events[i].at <= limit) events[i].covered = 1'b1;
  endfunction

  // the transfer that a ring reset cuts short is sent again, so every kind seen so far may be reported once more
  function automatic void allow_repeats();
    int counts [5];
    counts = '{done_count, read_errors_total, write_errors_total, misplaced_flags, lost_accepted};
    for (int kind = 0; kind < 5; kind++)
      if (counts[kind] > 0) repeats_allowed[kind]++;
  endfunction

  // plusargs and case files
  function automatic bit file_exists(string name);
    int handle;
    handle = $fopen(name, "r");
    if (handle == 0) return 0;
    $fclose(handle);
    return 1;
  endfunction

  function automatic void load_case();
    string names [7];
    names = '{"params.hex", "stream.hex", "ring.hex", "pictures.hex", "expect.hex", "read_poison.hex",
              "write_poison.hex"};
    foreach (names[i])
      if (!file_exists({case_dir, names[i]})) begin
        fail({"missing case file ", case_dir, names[i]});
        return;
      end

    for (int i = 0; i < 16; i++) params[i] = 0;
    $readmemh({case_dir, "params.hex"}, params);
    beat_count = params[0];
    ring_count = params[1];
    picture_count = params[2];
    expect_count = params[3];
    reset_beat = params[6];
    if (beat_count <= 0 || beat_count > MAX_BEATS || ring_count > MAX_RING || picture_count > MAX_PICTURES
        || expect_count > MAX_EXPECT || params[4] > MAX_POISON || params[5] > MAX_POISON) begin
      fail("case sizes out of range");
      return;
    end

    $readmemh({case_dir, "stream.hex"}, stream_beats);
    if (ring_count > 0) $readmemh({case_dir, "ring.hex"}, ring_lines);
    if (picture_count > 0) $readmemh({case_dir, "pictures.hex"}, picture_lines);
    if (expect_count > 0) $readmemh({case_dir, "expect.hex"}, expect_lines);
    $readmemh({case_dir, "read_poison.hex"}, read_poison_lines);
    $readmemh({case_dir, "write_poison.hex"}, write_poison_lines);

    expect_first[0] = 0;
    for (int p = 0; p < picture_count; p++) expect_first[p + 1] = expect_first[p] + int'(picture_lines[p][15:0]);
    if (expect_first[picture_count] != expect_count) fail("pictures.hex counts disagree with N_EXPECT");
    for (int i = 0; i < int'(params[4]); i++) read_poison[read_poison_lines[i][31:4]] = 1;
    for (int i = 0; i < int'(params[5]); i++) write_poison[write_poison_lines[i][31:4]] = 1;
    last_group = 0;
    for (int i = 0; i < ring_count; i++)
      if (int'(ring_lines[i][23:16]) > last_group) last_group = ring_lines[i][23:16];
  endfunction

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "clean";
    if (!$value$plusargs("case=%s", case_name)) case_name = test_name;
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    void'($value$plusargs("latency=%d", latency));
    void'($value$plusargs("gaps=%d", gaps));
    void'($value$plusargs("seed=%d", seed));
    rng_state = 32'h9E37_79B9 ^ (seed * 32'h0101_0101 + 1);
    if (rng_state == 0) rng_state = 1;
    case_dir = {"tests/cases/", case_name, "/"};
    hold_between = !(test_name inside {"workload", "gaps", "status", "ring_reset"});
    both_resets_at_beat = (test_name == "ring_reset");
    load_reset_image();
    for (int i = 0; i < 32; i++) begin
      desired_image[i] = reset_image[i];
      staging_image[i] = reset_image[i];
      core_image[i] = reset_image[i];
    end
    load_case();
    watchdog_cycles = 100000 + longint'(beat_count / 24) * (4 * latency + 1200);
    void'($value$plusargs("watchdog=%d", watchdog_cycles));
    void'($value$plusargs("pause_beat=%d", pause_beat[0]));
    void'($value$plusargs("pause_cycles=%d", pause_cycles[0]));
    void'($value$plusargs("pause2_beat=%d", pause_beat[1]));
    void'($value$plusargs("pause2_cycles=%d", pause_cycles[1]));
    note($sformatf("run %s, case %s, clk %0.3f ns, latency %0d, gaps %0d, seed %0d, %0d beats, %0d pictures",
             test_name, case_name, clk_period_ns, latency, gaps, seed, beat_count, picture_count));
  end

  // clocks and power-on reset
  initial begin
    #0.001;
    forever #(clk_period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #3.7;
    forever #(RING_HALF_NS) ring_clk = ~ring_clk;
  end

  initial begin
    #263.9 rst_n = 1'b1;
    rst_released_once = 1'b1;
  end

  initial begin
    #311.3 ring_rst_n = 1'b1;
    ring_released_once = 1'b1;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > watchdog_cycles) fail($sformatf("watchdog: %0d cycles", watchdog_cycles));
  end

  // picture framing of accepted beats
  bit in_picture = 1'b0;
  int picture_beat = 0;
  int picture_beats = 0;
  int picture_start_beat = 0;
  bit picture_cut_expected = 1'b0;
  int next_beat = 0;
  int accepted = 0;
  bit offering = 1'b0;
  bit core_reset_done = 1'b0;
  event core_reset_trigger;

  function automatic bit beat_starts_picture(int index);
    return !in_picture && stream_beats[index][128 + 39];
  endfunction

  function automatic bit picture_may_start(int ordinal);
    int needed;
    needed = (ordinal < last_group) ? ordinal : last_group;
    if (groups_committed < needed || !core_config_ok || recommit_request) return 0;
    if (hold_between && (picture_open || status_checked < done_count)) return 0;
    return 1;
  endfunction

  function automatic void open_picture(int index);
    int buffer;
    longint current_luma;
    picture_width = core_image[2] & 8'h7F;
    picture_height = core_image[3] & 8'h7F;
    picture_stride = {core_image[5], core_image[4] & 8'hF0};
    buffer = pictures_since_reset % 2;
    reference_luma = core_word(buffer ? 8 : 16);
    reference_chroma = core_word(buffer ? 12 : 20);
    reference_valid = pictures_since_reset > 0;
    current_luma = core_word(buffer ? 16 : 8);

    in_picture = 1'b1;
    picture_beat = 0;
    picture_beats = picture_width * picture_height * 24;
    picture_start_beat = index;
    picture_cut_expected = core_reset_pending && reset_beat > index && reset_beat <= index + picture_beats;
    if (picture_beats == 0) fail("picture with no macroblocks");

    picture_open = 1'b1;
    picture_ordinal = done_count;
    picture_checked = !picture_cut_expected && picture_ordinal < picture_count;
    if (picture_checked) start_times[picture_ordinal] = $realtime;
    written.delete();
    expect_of.delete();
    read_beats = 0;
    if (picture_checked)
      for (int i = expect_first[picture_ordinal]; i < expect_first[picture_ordinal + 1]; i++) begin
        bit [27:0] key;
        key = expect_lines[i][159:132];
        if (expect_lines[i][131:128] != 0) fail($sformatf("expect.hex line %0d is not 16-byte aligned", i));
        expect_of[key] = i;
      end

    if (started_count + 1 > groups_requested) groups_requested = started_count + 1;
    started_count++;
    pictures_since_reset++;
    last_start_cycle = cycle;
    note($sformatf("picture %0d starts at beat %0d: %0d x %0d macroblocks, output to 0x%08h%s", started_count - 1,
             index, picture_width, picture_height, current_luma,
             picture_checked ? "" : " (not checked, cut by the reset or beyond the case)"));

    if (lost_row_open) begin
      figure_cycles = cycle - lost_row_cycle;
      figure_width = lost_row_width;
      lost_row_open = 1'b0;
    end
  endfunction

  function automatic void accept_beat(int index);
    logic [63:0] side;
    side = stream_beats[index][191:128];
    accepted++;

    if (!in_picture && side[39]) open_picture(index);
    else if (in_picture && picture_beat != 0 && side[39]) misplaced_flags++;

    if (in_picture) begin
      if (picture_beat % 24 == 0) begin
        int macroblock;
        macroblock = picture_beat / 24;
        if (side[38]) begin
          lost_accepted++;
          last_concealed_start = $realtime;
        end
        if (macroblock % picture_width == 0) begin
          row_start_cycle = cycle;
          row_all_lost = 1'b1;
        end
        row_all_lost &= side[38];
        if (macroblock % picture_width == picture_width - 1 && row_all_lost) begin
          lost_row_cycle = row_start_cycle;
          lost_row_width = picture_width;
          lost_row_open = 1'b1;
        end
      end
      picture_beat++;
      if (picture_beat == picture_beats) in_picture = 1'b0;
    end

    if (core_reset_pending && !core_reset_done && accepted == reset_beat) begin
      core_reset_done = 1'b1;
      -> core_reset_trigger;
    end
  endfunction

  // reconstruction stream driver
  // a pause holds rec_valid low for pause_cycles before beat pause_beat (index in stream.hex) is offered
  longint pause_end [2] = '{-1, -1};

  function automatic bit paused();
    bit held;
    held = 1'b0;
    for (int n = 0; n < 2; n++) begin
      if (next_beat == pause_beat[n] && pause_end[n] < 0) pause_end[n] = cycle + longint'(pause_cycles[n]);
      if (next_beat == pause_beat[n] && cycle < pause_end[n]) held = 1'b1;
    end
    return held;
  endfunction

  always @(posedge clk) begin
    if (offering && rec_ready === 1'b1) begin
      accept_beat(next_beat);
      next_beat++;
      offering = 1'b0;
    end
    if (!offering && next_beat < beat_count && groups_committed >= 0 && !(core_reset_done && core_reset_pending)
        && !(gaps != 0 && chance(3)) && !paused()) begin
      if (!beat_starts_picture(next_beat) || picture_may_start(started_count)) offering = 1'b1;
    end
    stream_finished <= next_beat >= beat_count;
    rec_valid <= offering;
    if (offering) begin
      rec_side <= stream_beats[next_beat][191:128];
      rec_pixels <= stream_beats[next_beat][127:0];
    end
  end

  // frame-store slave
  typedef struct {
    bit [31:0] address;
    bit two;
    longint due;
  } read_t;
  typedef struct {
    bit [1:0] response;
    longint due;
  } response_t;
  read_t read_queue [$];
  bit [31:0] write_address_queue [$];
  bit [127:0] write_data_queue [$];
  response_t response_queue [$];
  int reads_outstanding = 0;
  int read_beat = 0;
  int writes_unanswered = 0;

  function automatic bit in_plane(longint address, longint base, int rows);
    longint offset;
    offset = address - base;
    if (offset < 0 || picture_stride == 0) return 0;
    return (offset / picture_stride) < rows && (offset % picture_stride) < 16 * picture_width;
  endfunction

  function automatic void check_read_address(bit [31:0] address);
    if (!reference_valid) fail($sformatf("read of 0x%08h in a picture without a reference", address));
    else if (!in_plane(address, reference_luma, 16 * picture_height)
             && !in_plane(address, reference_chroma, 8 * picture_height))
      fail($sformatf("read of 0x%08h outside the reference picture", address));
  endfunction

  function automatic void store_write(bit [31:0] address, bit [127:0] data);
    bit [27:0] key;
    response_t response;
    key = address[31:4];
    if (address[3:0] != 0) fail($sformatf("unaligned write address 0x%08h", address));
    if (written.exists(key)) fail($sformatf("location 0x%08h written twice in one picture", address));
    written[key] = 1;
    if (picture_checked && !expect_of.exists(key))
      fail($sformatf("write to 0x%08h, which the picture does not write", address));
    else if (picture_checked && data !== expect_lines[expect_of[key]][127:0])
      fail($sformatf("write to 0x%08h carries %032h, expected %032h", address, data,
                     expect_lines[expect_of[key]][127:0]));
    if (!picture_open) fail($sformatf("write to 0x%08h outside a picture", address));
    memory[key] = data;
    response.response = write_poison.exists(key) ? 2'b10 : 2'b00;
    response.due = cycle + 2 + ((gaps != 0) ? random_word() % 6 : 0);
    response_queue.push_back(response);
  endfunction

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fs_arready <= 1'b0;
      fs_rvalid <= 1'b0;
      fs_rlast <= 1'b0;
      fs_awready <= 1'b0;
      fs_wready <= 1'b0;
      fs_bvalid <= 1'b0;
      read_queue.delete();
      write_address_queue.delete();
      write_data_queue.delete();
      response_queue.delete();
      reads_outstanding = 0;
      read_beat = 0;
      writes_unanswered = 0;
    end else begin
      // read address
      if (fs_arvalid && fs_arready) begin
        read_t request;
        request.address = fs_araddr;
        request.two = fs_arlen;
        request.due = cycle + latency;
        if ($isunknown(fs_arlen) || $isunknown(fs_araddr)) fail("unknown read address or length");
        if (fs_araddr[3:0] != 0) fail($sformatf("unaligned read address 0x%08h", fs_araddr));
        if (fs_arlen && fs_araddr[11:4] == 8'hFF) fail($sformatf("two-beat read at 0x%08h crosses 4 KB", fs_araddr));
        check_read_address(fs_araddr);
        if (fs_arlen) check_read_address(fs_araddr + 16);
        read_queue.push_back(request);
        reads_outstanding++;
        read_beats += 1 + int'(fs_arlen);
        if (reads_outstanding > MAX_OUTSTANDING) fail("more than 32 reads outstanding");
      end

      // read data
      if (fs_rvalid && fs_rready) begin
        if (fs_rresp[1]) begin
          read_errors_total++;
          log_event(KIND_READ_ERROR);
        end
        if (fs_rlast) begin
          void'(read_queue.pop_front());
          reads_outstanding--;
          read_beat = 0;
        end else read_beat++;
        fs_rvalid <= 1'b0;
      end
      if (!(fs_rvalid && !fs_rready) && read_queue.size() > 0 && cycle >= read_queue[0].due
          && !(gaps != 0 && chance(4))) begin
        bit [31:0] address;
        address = read_queue[0].address + 16 * read_beat;
        fs_rvalid <= 1'b1;
        fs_rdata <= memory.exists(address[31:4]) ? memory[address[31:4]] : '0;
        fs_rresp <= read_poison.exists(address[31:4]) ? 2'b10 : 2'b00;
        fs_rlast <= read_beat == int'(read_queue[0].two);
      end
      fs_arready <= reads_outstanding < MAX_OUTSTANDING && !(gaps != 0 && chance(4));

      // writes
      if (fs_awvalid && fs_awready) begin
        write_address_queue.push_back(fs_awaddr);
        writes_unanswered++;
      end
      if (fs_wvalid && fs_wready) write_data_queue.push_back(fs_wdata);
      while (write_address_queue.size() > 0 && write_data_queue.size() > 0)
        store_write(write_address_queue.pop_front(), write_data_queue.pop_front());
      fs_awready <= !(gaps != 0 && chance(4));
      fs_wready <= !(gaps != 0 && chance(4));

      // write responses
      if (fs_bvalid && fs_bready) begin
        if (fs_bresp[1]) begin
          write_errors_total++;
          write_errors_since_reset++;
          log_event(KIND_WRITE_ERROR);
        end
        writes_unanswered--;
        fs_bvalid <= 1'b0;
      end
      if (!(fs_bvalid && !fs_bready) && response_queue.size() > 0 && cycle >= response_queue[0].due
          && !(gaps != 0 && chance(4))) begin
        response_t response;
        response = response_queue.pop_front();
        fs_bvalid <= 1'b1;
        fs_bresp <= response.response;
      end
    end
  end

  // picture done
  logic irq_previous = 1'b0;
  logic [3:0] status_previous = '0;
  longint irq_rise_cycle = -1;
  longint core_release_cycle = 0;

  function automatic void picture_done();
    logic [63:0] summary;
    int mismatches;
    if (!picture_open) begin
      fail("host_irq rose with no picture open");
      return;
    end
    if (!picture_checked) begin
      fail($sformatf("picture %0d completed, but the case expects %0d pictures", picture_ordinal, picture_count));
      return;
    end
    if (writes_unanswered != 0 || write_address_queue.size() != 0 || write_data_queue.size() != 0)
      fail("picture done with writes still unanswered");

    summary = picture_lines[picture_ordinal];
    if (host_status !== summary[35:32])
      fail($sformatf("picture %0d: host_status %b, expected %b", picture_ordinal, host_status, summary[35:32]));
    if (written.size() != int'(summary[15:0]))
      fail($sformatf("picture %0d: %0d locations written, expected %0d", picture_ordinal, written.size(),
                     summary[15:0]));
    // a left candidate fetched with a winner whose copy then fails is read but never needed
    if (read_beats < int'(summary[63:40])
        || read_beats > int'(summary[63:40]) + EARLY_LEFT_BEATS * int'(summary[39:36]))
      fail($sformatf("picture %0d: %0d read beats, expected %0d and at most %0d early left candidates",
                     picture_ordinal, read_beats, summary[63:40], summary[39:36]));
    mismatches = 0;
    for (int i = expect_first[picture_ordinal]; i < expect_first[picture_ordinal + 1]; i++) begin
      bit [27:0] key;
      key = expect_lines[i][159:132];
      if (!memory.exists(key) || memory[key] !== expect_lines[i][127:0]) begin
        if (mismatches < 8)
          note($sformatf("picture %0d: 0x%08h holds %032h, expected %032h", picture_ordinal, {key, 4'h0},
                   memory.exists(key) ? memory[key] : 128'h0, expect_lines[i][127:0]));
        mismatches++;
      end
    end
    if (mismatches != 0) fail($sformatf("picture %0d: %0d locations differ", picture_ordinal, mismatches));

    note($sformatf("picture %0d done at cycle %0d: %0d locations, status %b", picture_ordinal, cycle, written.size(),
             host_status));
    picture_open = 1'b0;
    done_count++;
    irq_times.push_back($realtime);
    close_event_deadlines();
    log_event(KIND_DONE);
    if (lost_row_open) begin
      figure_cycles = cycle - lost_row_cycle;
      figure_width = lost_row_width;
    end
  endfunction

  // core reset in mid-stream
  initial begin
    core_reset_pending = 1'b0;
    #1;
    core_reset_pending = reset_beat > 0;
    if (core_reset_pending) begin
      @(core_reset_trigger);
      if (both_resets_at_beat) begin
        ring_hold = 1'b1;
        wait (!ring_busy);
      end
      #(clk_period_ns * 0.37);
      note($sformatf("reset at beat %0d: %0d reads and %0d writes outstanding", reset_beat, reads_outstanding,
                     writes_unanswered));
      rst_n = 1'b0;
      if (both_resets_at_beat) begin
        ring_rst_n = 1'b0;
        ring_reset_assert = $realtime;
      end
      begin_core_reset();
      #(RESET_NS);
      rst_n = 1'b1;
      core_reset_release = $realtime;
      excuse_events($realtime);
      if (both_resets_at_beat) begin
        ring_rst_n = 1'b1;
        end_ring_reset();
      end
      ring_hold = 1'b0;
    end
  end

  function automatic void begin_core_reset();
    core_reset_seen = 1'b1;
    core_reset_pending = 1'b0;
    in_picture = 1'b0;
    if (picture_open && picture_checked) fail("a picture that the case completes was cut by the reset");
    picture_open = 1'b0;
    written.delete();
    lost_row_open = 1'b0;
    pictures_since_reset = 0;
    done_before_reset = done_count;
    write_errors_since_reset = 0;
    for (int i = 0; i < 32; i++) core_image[i] = reset_image[i];
    core_config_ok = 1'b0;
    recommit_request = 1'b1;
    close_event_deadlines();
  endfunction

  // port checks on clk
  logic ar_pending = 1'b0;
  logic [32:0] ar_payload;
  logic aw_pending = 1'b0;
  logic [31:0] aw_payload;
  logic w_pending = 1'b0;
  logic [127:0] w_payload;

  always @(posedge clk) begin
    if (!rst_n) begin
      if ($realtime > 50.0) begin
        assert (rec_ready === 1'b0) else fail("rec_ready during rst_n");
        assert (fs_arvalid === 1'b0 && fs_awvalid === 1'b0 && fs_wvalid === 1'b0)
          else fail("frame-store request during rst_n");
        assert (fs_rready === 1'b0 && fs_bready === 1'b0) else fail("frame-store ready during rst_n");
        assert (host_irq === 1'b0) else fail("host_irq during rst_n");
      end
      ar_pending <= 1'b0;
      aw_pending <= 1'b0;
      w_pending <= 1'b0;
      irq_previous <= 1'b0;
      core_release_cycle <= cycle;
    end else if (rst_released_once) begin
      assert (!$isunknown({rec_ready, fs_arvalid, fs_awvalid, fs_wvalid, fs_rready, fs_bready, host_irq, host_status}))
        else fail("unknown control output on clk");
      assert (!fs_arvalid || !$isunknown({fs_araddr, fs_arlen})) else fail("unknown read address");
      assert (!fs_awvalid || !$isunknown(fs_awaddr)) else fail("unknown write address");
      assert (!fs_wvalid || !$isunknown(fs_wdata)) else fail("unknown write data");

      if (ar_pending) assert (fs_arvalid && {fs_arlen, fs_araddr} == ar_payload)
        else fail("read address dropped or changed before fs_arready");
      if (aw_pending) assert (fs_awvalid && fs_awaddr == aw_payload)
        else fail("write address dropped or changed before fs_awready");
      if (w_pending) assert (fs_wvalid && fs_wdata == w_payload)
        else fail("write data dropped or changed before fs_wready");
      ar_pending <= fs_arvalid && !fs_arready;
      ar_payload <= {fs_arlen, fs_araddr};
      aw_pending <= fs_awvalid && !fs_awready;
      aw_payload <= fs_awaddr;
      w_pending <= fs_wvalid && !fs_wready;
      w_payload <= fs_wdata;

      if (host_irq && !irq_previous) begin
        irq_rise_cycle = cycle;
        picture_done();
      end else if (!host_irq && irq_previous) begin
        assert (cycle - last_start_cycle <= 3) else fail("host_irq fell with no picture start");
      end else if (host_irq && picture_open && last_start_cycle > irq_rise_cycle && cycle - last_start_cycle > 3)
        fail("host_irq still high after the next picture started");
      if (host_status != status_previous && !(host_irq && !irq_previous) && cycle - core_release_cycle > 4)
        fail("host_status changed without a picture done");
      irq_previous <= host_irq;
      status_previous <= host_status;
    end
  end

  // ring receiver
  byte unsigned ring_received [$];

  always @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_received.delete();
      if ($realtime > 50.0) assert (ring_out_valid === 1'b0) else fail("ring_out_valid during ring_rst_n");
    end else if (ring_released_once) begin
      assert (!$isunknown(ring_out_valid) && (!ring_out_valid || !$isunknown(ring_out_data)))
        else fail("unknown ring output");
      if (ring_out_valid === 1'b1) ring_received.push_back(ring_out_data);
    end
  end

  // ring master
  task automatic ring_idle(int cycles);
    repeat (cycles) begin
      @(posedge ring_clk);
      #1;
      ring_in_valid = 1'b0;
      ring_in_data = random_word();
    end
  endtask

  task automatic ring_send(input byte unsigned b0, input byte unsigned b1, input byte unsigned b2,
                           output realtime access);
    byte unsigned packet [3];
    packet = '{b0, b1, b2};
    for (int i = 0; i < 3; i++) begin
      if (gaps != 0 && i != 0 && chance(3)) ring_idle(1 + random_word() % 3);
      @(posedge ring_clk);
      #1;
      ring_in_valid = 1'b1;
      ring_in_data = packet[i];
      if (i == 1) access = $realtime;
    end
    @(posedge ring_clk);
    #1;
    ring_in_valid = 1'b0;
    ring_in_data = random_word();
  endtask

  task automatic ring_packet(input byte unsigned b0, input byte unsigned b1, input byte unsigned b2,
                             output byte unsigned r0, output byte unsigned r1, output byte unsigned r2,
                             output realtime access);
    int waited;
    if (ring_received.size() != 0) fail($sformatf("%0d unexpected ring bytes", ring_received.size()));
    ring_received.delete();
    ring_send(b0, b1, b2, access);
    waited = 0;
    while (ring_received.size() < 3) begin
      @(posedge ring_clk);
      #1;
      ring_in_data = random_word();
      waited++;
      if (waited > 64) begin
        fail($sformatf("no ring response to %02h %02h %02h", b0, b1, b2));
        return;
      end
    end
    r0 = ring_received.pop_front();
    r1 = ring_received.pop_front();
    r2 = ring_received.pop_front();
  endtask

  task automatic ring_access(input bit read, input byte unsigned address, input byte unsigned data,
                             output byte unsigned value, output realtime access);
    byte unsigned r0, r1;
    ring_packet({1'b0, read, 6'd0}, address, data, r0, r1, value, access);
    if (r0 != {1'b1, read, 6'd0} || r1 != address)
      fail($sformatf("ring response %02h %02h %02h to %s of 0x%02h", r0, r1, value, read ? "read" : "write",
                     address));
    if (!read && value != data) fail($sformatf("write response echoes %02h, not %02h", value, data));
  endtask

  task automatic ring_write(input byte unsigned address, input byte unsigned data);
    byte unsigned value;
    realtime access;
    ring_access(1'b0, address, data, value, access);
    if (is_config(address)) staging_image[address] = data & config_mask(address);
  endtask

  task automatic ring_read(input byte unsigned address, output byte unsigned value, output realtime access);
    ring_access(1'b1, address, 8'h00, value, access);
    if (is_config(address)) begin
      if ((value & config_mask(address)) != staging_image[address])
        fail($sformatf("register 0x%02h reads %02h, expected %02h", address, value, staging_image[address]));
      if (config_mask(address) == 8'hF0 && value[3:0] != 0)
        fail($sformatf("register 0x%02h bits 3:0 read %h", address, value[3:0]));
    end else if (address == ADDR_ID) begin
      if (value != 8'hEC) fail($sformatf("ID reads %02h", value));
    end else if (address == ADDR_COMMIT) begin
      if (value[7:1] != 0) fail($sformatf("COMMIT reads %02h", value));
    end else if (address == ADDR_STATUS) begin
      account_status(value, access);
    end else if (!(address inside {ADDR_PICTURES, ADDR_CONCEALED_LO, ADDR_CONCEALED_HI, ADDR_WRITE_ERRORS})) begin
      if (value != 0) fail($sformatf("unmapped address 0x%02h reads %02h", address, value));
    end
  endtask

  task automatic ring_check(input byte unsigned address);
    byte unsigned value;
    realtime access;
    ring_read(address, value, access);
  endtask

  task automatic commit();
    byte unsigned value;
    realtime access;
    byte unsigned image [0:31];
    image = staging_image;
    ring_write(ADDR_COMMIT, 8'h01);
    for (int poll = 0; poll < 400; poll++) begin
      ring_read(ADDR_COMMIT, value, access);
      if (!value[0]) begin
        if (!rst_n) fail("commit completed while rst_n was asserted");
        core_image = image;
        return;
      end
      if (finished) return;
    end
    fail("commit never completed");
  endtask

  task automatic restore_staging();
    for (int address = 0; address < 32; address++)
      if (is_config(address) && staging_image[address] != desired_image[address])
        ring_write(address, desired_image[address]);
  endtask

  task automatic commit_group(int group);
    bit any;
    any = 1'b0;
    for (int i = 0; i < ring_count; i++)
      if (int'(ring_lines[i][23:16]) == group) begin
        byte unsigned address, data;
        address = ring_lines[i][15:8];
        data = ring_lines[i][7:0];
        if (is_config(address)) desired_image[address] = data & config_mask(address);
        ring_write(address, data);
        any = 1'b1;
      end
    if (any) commit();
    groups_committed = group;
  endtask

  // status accounting
  function automatic void account_status(byte unsigned value, realtime access);
    realtime latest;
    latest = access + 3 * 2 * RING_HALF_NS;
    if (value[7:5] != 0) fail($sformatf("STATUS reads %02h", value));
    for (int kind = 0; kind < 3; kind++) begin
      bit must, may;
      must = 1'b0;
      may = 1'b0;
      foreach (events[i])
        if (events[i].kind == kind) begin
          if (!events[i].covered && events[i].deadline + SETTLE_NS <= access) must = 1'b1;
          if (events[i].at <= latest && events[i].deadline + SETTLE_NS > previous_read_may) may = 1'b1;
        end
      if (must && !value[kind]) fail($sformatf("STATUS bit %0d missed an event", kind));
      if (value[kind] && !may) fail($sformatf("STATUS bit %0d set with no event", kind));
      if (value[kind])
        foreach (events[i])
          if (events[i].kind == kind && events[i].at <= latest) events[i].covered = 1'b1;
    end
    if (value[4] && last_concealed_start < 0) fail("STATUS concealed set with no lost macroblock");
    for (int kind = 0; kind < 5; kind++) begin
      reports[kind] += value[kind];
      reports_since_ring_reset[kind] += value[kind];
    end
    if (reports[KIND_DONE] > done_count + repeats_allowed[KIND_DONE])
      fail("more picture_done reports than pictures");
    if (reports[KIND_READ_ERROR] > read_errors_total + repeats_allowed[KIND_READ_ERROR])
      fail("more read_error reports than error beats");
    if (reports[KIND_WRITE_ERROR] > write_errors_total + repeats_allowed[KIND_WRITE_ERROR])
      fail("more write_error reports than error responses");
    if (reports[KIND_CONCEALED] > lost_accepted + repeats_allowed[KIND_CONCEALED])
      fail("more concealed reports than lost macroblocks");
    if (reports[KIND_STREAM_ERROR] > misplaced_flags + repeats_allowed[KIND_STREAM_ERROR])
      fail("more stream_error reports than misplaced flags");
    previous_read_may = access;
  endfunction

  function automatic bit in_range(int value, int low, int high);
    for (int count = low; count <= high; count++)
      if (value == (count % 256)) return 1;
    return 0;
  endfunction

  function automatic int clamp(int count);
    return count > 255 ? 255 : count;
  endfunction

  function automatic int concealed_after(int count);
    return count == 0 ? 0 : int'(picture_lines[count - 1][31:16]);
  endfunction

  function automatic int done_before(realtime moment);
    int count;
    count = 0;
    foreach (irq_times[i])
      if (irq_times[i] + SETTLE_NS <= moment) count++;
    return count;
  endfunction

  function automatic int write_errors_before(realtime moment);
    int count;
    count = 0;
    foreach (events[i])
      if (events[i].kind == KIND_WRITE_ERROR && events[i].at > core_reset_release
          && events[i].deadline + SETTLE_NS <= moment) count++;
    return count;
  endfunction

  task automatic status_check(realtime irq_time);
    int done_low, done_high, write_low, write_high, offset;
    byte unsigned status, pictures, low, high, write_errors;
    realtime status_access, pictures_access, concealed_access, write_access;
    bit stale, match;

    if (irq_time + SETTLE_NS > $realtime) #(irq_time + SETTLE_NS - $realtime);
    ring_read(ADDR_STATUS, status, status_access);
    ring_read(ADDR_PICTURES, pictures, pictures_access);
    ring_read(ADDR_CONCEALED_LO, low, concealed_access);
    ring_read(ADDR_CONCEALED_HI, high, write_access);
    ring_read(ADDR_WRITE_ERRORS, write_errors, write_access);

    // a ring reset clears the copies until the next status transfer
    stale = ring_reset_assert >= irq_time - SETTLE_NS && pictures == 0 && {high, low} == 0 && write_errors == 0;
    if (stale) return;

    done_low = done_before(pictures_access);
    done_high = done_count;
    offset = core_reset_seen ? done_before_reset : 0;
    if (!in_range(pictures, done_low, done_high) && !in_range(pictures, done_low - offset, done_high - offset))
      fail($sformatf("PICTURES reads %0d, expected %0d to %0d", pictures, done_low, done_high));

    done_low = done_before(concealed_access);
    match = 1'b0;
    for (int count = done_low; count <= done_high; count++)
      if ({high, low} == concealed_after(count)) match = 1'b1;
    if (core_reset_seen && done_low <= done_before_reset && {high, low} == 0) match = 1'b1;
    if (!match) fail($sformatf("CONCEALED reads %0d, expected %0d", {high, low}, concealed_after(done_low)));

    write_low = clamp(write_errors_before(write_access));
    write_high = clamp(write_errors_since_reset);
    if (!in_range(write_errors, write_low, write_high))
      fail($sformatf("WRITE_ERRORS reads %0d, expected %0d to %0d", write_errors, write_low, write_high));
  endtask

  // ring reset helpers
  task automatic ring_reset_pulse();
    ring_in_valid = 1'b0;
    ring_rst_n = 1'b0;
    ring_reset_assert = $realtime;
    allow_repeats();
    #(RESET_NS);
    ring_rst_n = 1'b1;
    end_ring_reset();
  endtask

  function automatic void end_ring_reset();
    ring_reset_release = $realtime;
    for (int i = 0; i < 32; i++) staging_image[i] = reset_image[i];
    ring_received.delete();
    for (int kind = 0; kind < 5; kind++) reports_since_ring_reset[kind] = 0;

    // the core keeps events that arrive during the ring reset and sends them afterwards
    excuse_events(ring_reset_assert);
    if (previous_read_may > ring_reset_assert) previous_read_may = ring_reset_assert;
  endfunction

  task automatic after_ring_reset(int variant);
    // the reset ends at the second ring clock edge after release
    ring_idle(1);
    ring_check(variant % 2 ? ADDR_WIDTH : ADDR_ID);
    restore_staging();
    commit();
  endtask

  task automatic reset_during_commit(int delay);
    realtime access;
    ring_received.delete();
    fork
      ring_send(8'h00, ADDR_COMMIT, 8'h01, access);
      begin
        @(posedge ring_clk);
        @(posedge ring_clk);
        repeat (delay) @(posedge ring_clk);
        #(7.3);
        ring_reset_pulse();
      end
    join
    after_ring_reset(delay);
  endtask

  task automatic reset_in_packet(int bytes, bit read);
    @(posedge ring_clk);
    #1;
    ring_in_valid = 1'b1;
    ring_in_data = {1'b0, read, 6'd0};
    if (bytes > 1) begin
      @(posedge ring_clk);
      #1;
      ring_in_data = read ? ADDR_STATUS : ADDR_WIDTH;
    end
    @(posedge ring_clk);
    #1;
    ring_in_valid = 1'b0;
    #(3.1);
    ring_reset_pulse();
    after_ring_reset(bytes);
  endtask

  task automatic reset_at_random();
    #(1.0 + (random_word() % 3000) + 0.17);
    ring_reset_pulse();
    after_ring_reset(random_word() % 2);
  endtask

  task automatic both_resets_at_end();
    byte unsigned value;
    realtime access;
    #(1.0 + (random_word() % 2000) + 0.53);
    ring_in_valid = 1'b0;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    ring_reset_assert = $realtime;
    begin_core_reset();
    #(RESET_NS);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    core_reset_release = $realtime;
    end_ring_reset();
    excuse_events($realtime);
    ring_idle(1);
    ring_check(ADDR_ID);
    ring_check(ADDR_WIDTH);
    ring_check(ADDR_HEIGHT);
    ring_read(ADDR_STATUS, value, access);
    if (value != 0) fail($sformatf("STATUS reads %02h after both resets", value));
    ring_read(ADDR_PICTURES, value, access);
    if (value != 0) fail($sformatf("PICTURES reads %0d after both resets", value));
    ring_read(ADDR_CONCEALED_LO, value, access);
    if (value != 0) fail($sformatf("CONCEALED_LO reads %0d after both resets", value));
    ring_read(ADDR_WRITE_ERRORS, value, access);
    if (value != 0) fail($sformatf("WRITE_ERRORS reads %0d after both resets", value));
    @(posedge clk);
    if (host_irq !== 1'b0) fail("host_irq set after both resets");
    restore_staging();
    commit();
    recommit_request = 1'b0;
    core_config_ok = 1'b1;
  endtask

  // register map and forwarding, run once
  task automatic register_sweep();
    byte unsigned r0, r1, r2, value;
    realtime access;
    byte unsigned unmapped [4];
    unmapped = '{8'h25, 8'h40, 8'h7F, 8'hFF};
    for (int address = 0; address < 32; address++) ring_check(address);
    foreach (unmapped[i]) ring_check(unmapped[i]);
    ring_write(8'h01, 8'h5A);
    ring_check(8'h01);
    ring_write(ADDR_ID, 8'h00);
    ring_check(ADDR_ID);
    ring_write(8'h30, 8'hA5);
    ring_check(8'h30);

    // staging writes without a commit must not reach the core
    ring_write(ADDR_WIDTH, desired_image[ADDR_WIDTH] ^ 8'h05);
    ring_write(ADDR_HEIGHT, desired_image[ADDR_HEIGHT] ^ 8'h03);
    ring_write(ADDR_WIDTH, desired_image[ADDR_WIDTH] ^ 8'h01);
    ring_check(ADDR_WIDTH);
    ring_check(ADDR_HEIGHT);
    restore_staging();
    ring_check(ADDR_WIDTH);

    // a value of its own in every staging register, written upwards and then downwards, so that
    // a write decoded at a second address changes a register written before it
    for (int address = 2; address <= 24; address++)
      if (is_config(address)) ring_write(address, 8'(address * 37 + 11));
    for (int address = 0; address < 32; address++) ring_check(address);
    for (int address = 24; address >= 2; address--)
      if (is_config(address)) ring_write(address, 8'(address * 59 + 3));
    for (int address = 0; address < 32; address++) ring_check(address);
    restore_staging();

    // requests for later nodes and responses pass through
    ring_packet(8'h03, ADDR_WIDTH, 8'h11, r0, r1, r2, access);
    if ({r0, r1, r2} != {8'h02, ADDR_WIDTH, 8'h11}) fail($sformatf("forwarded write %02h %02h %02h", r0, r1, r2));
    ring_packet(8'h41, ADDR_STATUS, 8'h00, r0, r1, r2, access);
    if ({r0, r1, r2} != {8'h40, ADDR_STATUS, 8'h00}) fail($sformatf("forwarded read %02h %02h %02h", r0, r1, r2));
    ring_packet(8'h85, ADDR_ID, 8'h77, r0, r1, r2, access);
    if ({r0, r1, r2} != {8'h85, ADDR_ID, 8'h77}) fail($sformatf("forwarded response %02h %02h %02h", r0, r1, r2));
    ring_packet(8'hFF, 8'h21, 8'h3C, r0, r1, r2, access);
    if ({r0, r1, r2} != {8'hFF, 8'h21, 8'h3C}) fail($sformatf("forwarded response %02h %02h %02h", r0, r1, r2));
    ring_check(ADDR_WIDTH);
  endtask

  // ring sequence
  int status_gap = 0;

  initial begin
    int experiment;
    int irq_seen;
    int commit_delays;
    int packet_cuts;
    int random_resets;
    byte unsigned value;
    realtime access;

    wait (ring_released_once && rst_released_once);

    // the ring_reset run sends its first byte in the first cycle after the ring reset ends
    ring_idle(test_name == "ring_reset" ? 1 : 4);
    if (finished) begin
      #100;
      $finish;
    end
    ring_check(ADDR_ID);
    ring_check(ADDR_STATUS);
    commit_group(0);
    core_config_ok = 1'b1;
    recommit_request = 1'b0;
    if (test_name == "clean") register_sweep();

    irq_seen = 0;
    commit_delays = 0;
    packet_cuts = 0;
    random_resets = 0;
    forever begin
      if (finished) break;
      ring_busy = 1'b0;
      wait (!ring_hold);
      ring_busy = 1'b1;
      if (groups_committed < groups_requested && groups_committed < last_group) begin
        commit_group(groups_committed + 1);
        if (!recommit_request) core_config_ok = 1'b1;
      end else if (recommit_request) begin
        restore_staging();
        recommit_request = 1'b0;
        commit();
        if (!recommit_request) core_config_ok = 1'b1;
      end else if (test_name == "ring_reset" && irq_seen < irq_times.size()) begin
        realtime target;
        target = irq_times[irq_seen] + (2 * (irq_seen % 12) + 1) * 2 * RING_HALF_NS + 0.41;
        if (target > $realtime) #(target - $realtime);
        ring_reset_pulse();
        after_ring_reset(irq_seen);
        irq_seen++;
      end else if (status_checked < irq_times.size()) begin
        status_check(irq_times[status_checked]);
        status_checked++;
      end else if (test_name == "ring_reset" && commit_delays < 24) begin
        reset_during_commit(commit_delays);
        commit_delays++;
      end else if (test_name == "ring_reset" && packet_cuts < 4) begin
        reset_in_packet(1 + packet_cuts % 2, packet_cuts / 2);
        packet_cuts++;
      end else if (test_name == "ring_reset" && random_resets < 6) begin
        reset_at_random();
        random_resets++;
      end else if (stream_finished && done_count >= picture_count && !offering
                   && status_checked >= irq_times.size()) begin
        break;
      end else if (test_name == "status") begin
        ring_read(ADDR_STATUS, value, access);
        ring_idle(status_gap);
        status_gap = (status_gap + 1) % 13;
      end else ring_idle(1);
    end

    // drain and final figures
    ring_busy = 1'b0;
    #(2 * SETTLE_NS);
    if (done_count != picture_count) fail($sformatf("%0d pictures done, expected %0d", done_count, picture_count));
    if (picture_open && picture_checked) fail("a picture is still open at the end");
    ring_read(ADDR_STATUS, value, access);
    if (done_count > 0) status_check(irq_times[done_count - 1]);
    final_status_check();
    if (test_name == "ring_reset") both_resets_at_end();

    if (test_name == "workload") begin
      if (figure_width == 0) fail("workload has no fully lost macroblock row");
      else note($sformatf("FIGURE cycles_per_macroblock %0d", (figure_cycles + figure_width - 1) / figure_width));
    end
    if (!finished) begin
      note($sformatf("%0d pictures, %0d beats, %0d read errors, %0d write errors, reports %0d %0d %0d %0d %0d", done_count,
               accepted, read_errors_total, write_errors_total, reports[0], reports[1], reports[2], reports[3],
               reports[4]));
      $display("BENCH PASS");
      finished = 1'b1;
    end
    $finish;
  end

  function automatic void final_status_check();
    bit concealed_expected, stream_error_expected;
    realtime since;
    since = ring_reset_release > core_reset_release ? ring_reset_release : core_reset_release;
    foreach (events[i])
      if (!events[i].covered) fail($sformatf("STATUS bit %0d never reported an event", events[i].kind));
    concealed_expected = 1'b0;
    stream_error_expected = 1'b0;
    for (int p = 0; p < done_count; p++)
      if (start_times.exists(p) && start_times[p] > since) begin
        if (picture_lines[p][31:16] != 0) concealed_expected = 1'b1;
        if (picture_lines[p][35]) stream_error_expected = 1'b1;
      end
    if (concealed_expected && reports_since_ring_reset[KIND_CONCEALED] == 0)
      fail("STATUS concealed never reported");
    if (stream_error_expected && reports_since_ring_reset[KIND_STREAM_ERROR] == 0)
      fail("STATUS stream_error never reported");
  endfunction

endmodule
