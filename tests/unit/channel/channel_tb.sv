`timescale 1ps/1ps
module channel_tb;

  import celestite_pkg::*;

  localparam int CORE_PERIOD = 1111;

  // run settings
  int t_rc = 10;
  int t_ta = 2;
  int t_wl = 8;
  int read_latency = 12;
  int lane_offset = 0;
  int ref_interval = 64;
  int base_address = 'hFFFF0;
  int requests = 1500;
  int error_percent = 0;
  int seed = 1;
  int drift0 = 400;
  int drift1 = 700;
  int ready_percent = 70;
  int write_percent = 45;
  int read_percent = 45;
  bit mid_reset = 1'b0;
  bit lane_slip = 1'b0;
  bit lane_loss = 1'b0;
  int lost_beat = 3;
  bit gap_loss = 1'b0;
  bit stream = 1'b0;
  int stream_bank;
  bit credit_reset = 1'b0;
  bit lane_reset = 1'b0;

  logic         clk_core = 1'b0;
  logic         rqk0 = 1'b0;
  logic         rqk1 = 1'b0;
  logic         rst_n = 1'b0;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [3:0]   scan_in = '0;
  logic [3:0]   scan_out;
  logic [1:0]   ca_cmd;
  logic [3:0]   ca_bank;
  logic [19:0]  ca_addr;
  logic [35:0]  wr0_data;
  logic         wr0_en;
  logic         wck0;
  logic [35:0]  wr1_data;
  logic         wr1_en;
  logic         wck1;
  logic [35:0]  rd0_data = '0;
  logic         rd0_valid = 1'b0;
  logic [35:0]  rd1_data = '0;
  logic         rd1_valid = 1'b0;
  logic         req_wr_valid = 1'b0;
  logic [8:0]   req_wr_slot = '0;
  logic [11:0]  req_wr_next = '0;
  logic [8:0]   req_wr_queue = '0;
  logic [255:0] req_wr_data = '0;
  logic         req_rd_valid = 1'b0;
  logic [8:0]   req_rd_slot = '0;
  logic [4:0]   req_rd_tag = '0;
  logic         rsp_valid;
  logic         rsp_ready = 1'b1;
  logic [4:0]   rsp_tag;
  logic [255:0] rsp_data;
  logic [11:0]  rsp_next;
  logic [8:0]   rsp_queue;
  logic         rsp_corrected;
  logic         rsp_uncorrectable;
  logic         credit_win;
  logic         credit_wbuf;
  logic         cfg_sel = 1'b0;
  logic         cfg_write = 1'b0;
  logic [1:0]   cfg_addr = '0;
  logic [31:0]  cfg_wdata = '0;
  logic [31:0]  cfg_rdata;
  logic         stat_lane_error;

  channel dut (.*);

  // clocks
  always begin
    #556 clk_core = 1'b1;
    #555 clk_core = 1'b0;
  end

  // each rqk runs at the core rate on average, its phase wandering back and forth
  initial begin
    #300;
    for (longint edge_count = 0; ; edge_count++) begin
      rqk0 = 1'b1;
      #555;
      rqk0 = 1'b0;
      #(((edge_count / drift0) % 2 == 0) ? 555 : 557);
    end
  end

  initial begin
    #700;
    for (longint edge_count = 0; ; edge_count++) begin
      rqk1 = 1'b1;
      #555;
      rqk1 = 1'b0;
      #(((edge_count / drift1) % 2 == 0) ? 557 : 555);
    end
  end

  // results
  int checks;
  int failures;
  longint cycle;

  task automatic check_that(input bit condition, input string message);
    checks++;
    if (!condition) begin
      failures++;
      if (failures < 20) begin
        $display("ERROR at cycle %0d: %s", cycle, message);
      end
    end
  endtask

  // rst_n is synchronous, so outputs show it from the edge that samples it
  bit reset_sampled;

  always @(posedge clk_core) begin
    cycle <= cycle + 1;
    reset_sampled <= !rst_n;
  end

  // reference code
  function automatic logic [287:0] encode(input logic [277:0] value);
    logic [287:0] codeword;
    logic [287:0] burst;
    int           index;
    codeword = '0;
    index = 0;
    for (int position = 1; position < 288; position++) begin
      if ((position & (position - 1)) != 0) begin
        codeword[position] = value[index];
        index++;
      end
    end
    burst = '0;
    burst[277:0] = value;
    for (int bit_index = 0; bit_index < 9; bit_index++) begin
      for (int position = 1; position < 288; position++) begin
        if (((position >> bit_index) & 1) == 1) begin
          burst[278 + bit_index] = burst[278 + bit_index] ^ codeword[position];
        end
      end
    end
    burst[287] = ^burst[286:0];
    return burst;
  endfunction

  // data of a received burst as the decoder gives it: the bit at the syndrome's position is
  // inverted when the parity is odd, whatever the flags say
  function automatic logic [277:0] decode(input logic [287:0] burst);
    logic [8:0] position [287];
    logic [8:0] syndrome;
    logic [277:0] value;
    int         index;
    index = 0;
    for (int code_position = 1; code_position < 288; code_position++) begin
      if ((code_position & (code_position - 1)) != 0) begin
        position[index] = 9'(code_position);
        index++;
      end
    end
    for (int bit_index = 0; bit_index < 9; bit_index++) begin
      position[278 + bit_index] = 9'(1 << bit_index);
    end
    syndrome = '0;
    for (int bit_index = 0; bit_index < 287; bit_index++) begin
      if (burst[bit_index]) begin
        syndrome = syndrome ^ position[bit_index];
      end
    end
    value = burst[277:0];
    if (^burst) begin
      for (int bit_index = 0; bit_index < 278; bit_index++) begin
        if (position[bit_index] == syndrome) begin
          value[bit_index] = ~value[bit_index];
        end
      end
    end
    return value;
  endfunction

  // flags that the code alone gives a received burst, {corrected, uncorrectable}
  function automatic logic [1:0] code_flags(input logic [287:0] burst);
    logic [8:0] syndrome;
    int         index;
    syndrome = '0;
    index = 0;
    for (int code_position = 1; code_position < 288; code_position++) begin
      if ((code_position & (code_position - 1)) != 0) begin
        if (burst[index]) begin
          syndrome = syndrome ^ 9'(code_position);
        end
        index++;
      end
    end
    for (int bit_index = 0; bit_index < 9; bit_index++) begin
      if (burst[278 + bit_index]) begin
        syndrome = syndrome ^ 9'(1 << bit_index);
      end
    end
    if (!(^burst)) begin
      return (syndrome == '0 && burst[277]) ? 2'b00 : 2'b01;
    end
    return (syndrome <= 9'd287 && decode(burst)[277]) ? 2'b10 : 2'b01;
  endfunction

  // requests as the bench sent them, kept per bank in order
  typedef struct {
    bit           is_write;
    logic [4:0]   slot;
    logic [4:0]   tag;
    logic [276:0] content;
    bit           known;
    int           order;
    longint       sent;
  } request_t;

  typedef struct {
    logic [4:0]   tag;
    logic [276:0] content;
    bit           known;
    bit           single_error;
    bit           double_error;
    bit           slipped;
    bit           late;
    bit           limit;
    longint       issued;
  } response_t;

  request_t     bank_queue [16][$];
  response_t    response_queue [$];
  logic [276:0] slot_content [512];
  bit           slot_known [512];
  int           window_credits;
  int           buffer_credits;
  int           outstanding_reads;
  int           sent_requests;
  int           received_responses;
  int           corrected_seen;
  int           uncorrectable_seen;
  int           lane_errors_seen;
  int           slipped_responses;
  bit           slipped_state;
  bit           late_state;
  int           lose_lane = -1;
  int           lose_beat;
  bit           in_reset;

  // the READ that loses a beat: 0 exactly four cycles after the previous READ, 1 more than four,
  // -1 any
  int           lose_gap = -1;
  int           lost_spacing;
  int           spacing_after_loss;
  bit           loss_follows;
  int           read_spacing;

  // beat 0 lost after a gap: the lane's beats are counted so that the bursts that take a beat
  // driven after the lane's next gap can be told from the earlier ones
  bit           limit_state;
  int           limit_lane;
  bit           gap_watch [2];
  longint       gap_beat [2];
  longint       beats_driven [2];
  longint       beats_taken [2];
  int           limit_bursts;
  int           limit_clean;
  int           flagged_after_gap;
  int           limit_back_to_back;

  // traffic recorded once can be sent again after the same reset and register writes
  typedef struct {
    logic         wr_valid;
    logic [8:0]   wr_slot;
    logic [11:0]  wr_next;
    logic [8:0]   wr_queue;
    logic [255:0] wr_data;
    logic         rd_valid;
    logic [8:0]   rd_slot;
    logic [4:0]   rd_tag;
  } port_requests_t;

  bit             recording;
  port_requests_t recorded [$];

  // PHY model: memory, write capture and read return
  logic [287:0] memory [bit [23:0]];
  int           writes_issued [bit [23:0]];
  int           writes_done [bit [23:0]];

  typedef struct {
    longint       start;
    logic [23:0]  key;
    int           beats;
    logic [287:0] expected;
    logic [287:0] captured;
  } write_capture_t;

  typedef struct {
    longint       fetch;
    logic [23:0]  key;
    logic [287:0] flips;
    int           writes;
    int           lost_lane;
    int           lost_beat;
    bit           chained;
  } read_return_t;

  typedef struct {
    longint time_ps;
    logic [35:0] data;
    bit          last;
    bit          after_loss;
    bit          chained;
    bit          closes;
  } beat_t;

  write_capture_t write_queue [$];
  read_return_t   read_queue [$];
  beat_t          lane_queue [2][$];
  logic [35:0]    arrived [2][$];
  int             refresh_next_bank;
  longint         last_refresh [16];
  longint         last_command [16];
  longint         last_read;
  longint         last_write;
  int             refreshes_seen;
  int             reads_seen;
  int             latency_low;
  int             latency_high;
  bit             rsp_ready_first;
  int             current_base;
  int             reads_before_stream;

  function automatic int count_of(ref int counts [bit [23:0]], input logic [23:0] key);
    return counts.exists(key) ? counts[key] : 0;
  endfunction

  // T_WL outside 4 to 20 is taken as the nearest end
  function automatic int write_latency();
    return (t_wl < 4) ? 4 : (t_wl > 20) ? 20 : t_wl;
  endfunction

  function automatic logic [23:0] memory_key(input logic [3:0] bank, input logic [19:0] address);
    return {bank, address};
  endfunction

  task automatic forget_state();
    for (int bank = 0; bank < 16; bank++) begin
      bank_queue[bank].delete();
      last_command[bank] = -1000;
      last_refresh[bank] = cycle;
    end
    response_queue.delete();
    write_queue.delete();
    read_queue.delete();
    arrived[0].delete();
    arrived[1].delete();
    writes_issued.delete();
    writes_done.delete();
    for (int slot = 0; slot < 512; slot++) begin
      slot_known[slot] = 1'b0;
    end
    window_credits = WINDOW_DEPTH;
    buffer_credits = WBUF_DEPTH;
    outstanding_reads = 0;
    refresh_next_bank = 0;
    last_read = -1000;
    last_write = -1000;
    slipped_state = 1'b0;
    late_state = 1'b0;
    lose_lane = -1;
    limit_state = 1'b0;
    for (int lane = 0; lane < 2; lane++) begin
      gap_watch[lane] = 1'b0;
      gap_beat[lane] = 64'h7FFF_FFFF_FFFF_FFFF;
      beats_driven[lane] = 0;
      beats_taken[lane] = 0;
    end
  endtask

  // REF_INTERVAL from the register bus pins, written one edge after the pins take the access
  bit          interval_write;
  logic [15:0] interval_data;
  logic [15:0] interval_held = 16'd256;
  longint      interval_zero_start;
  int          zero_refresh_cycles [$];

  always @(posedge clk_core) begin
    if (!rst_n) begin
      interval_write <= 1'b0;
      interval_held <= 16'd256;
    end else begin
      interval_write <= cfg_sel && cfg_write && cfg_addr == 2'd2;
      interval_data <= cfg_wdata[15:0];
      if (interval_write) begin
        interval_held <= interval_data;
        if (interval_data == 16'd0 && interval_held != 16'd0) begin
          interval_zero_start <= cycle + 1;
        end
      end
    end
  end

  // commands, sampled in the middle of their cycle
  always @(negedge clk_core) begin
    logic [19:0] slot_address;
    request_t    request;
    response_t   response;
    logic [23:0] key;
    logic [287:0] burst;
    logic [287:0] flips;
    int          first;
    int          second;
    int          lost_lane_here;
    beat_t       beat;
    check_that(wck0 == ~clk_core && wck1 == ~clk_core, "wck is not the inverted clk_core");

    // read data leaves the memory one cycle before its first beat
    while (read_queue.size() > 0 && read_queue[0].fetch <= cycle) begin
      // a reset can cut the beats of the WRITE that a READ issued before it was to find
      check_that(reset_sampled || count_of(writes_done, read_queue[0].key) == read_queue[0].writes,
                 $sformatf("READ data of %h due before its write", read_queue[0].key));
      burst = (memory.exists(read_queue[0].key) ? memory[read_queue[0].key] : '0) ^ read_queue[0].flips;
      for (int beat_number = 0; beat_number < 4; beat_number++) begin
        for (int lane = 0; lane < 2; lane++) begin
          beat.time_ps = $time + longint'(1 + beat_number + lane * lane_offset) * CORE_PERIOD - 600;
          beat.last = beat_number == 3;
          beat.data = burst[beat_number*72 + lane*36 +: 36];
          beat.after_loss = lane == read_queue[0].lost_lane && beat_number == read_queue[0].lost_beat + 1;
          beat.chained = read_queue[0].chained && beat_number == 0;
          beat.closes = beat_number == 3;

          // a lost beat leaves rdL_valid low for its cycle
          if (lane == read_queue[0].lost_lane && beat_number == read_queue[0].lost_beat) begin
            if (beat_number > 0) begin
              lane_queue[lane][$].last = 1'b1;
            end
          end else begin
            lane_queue[lane].push_back(beat);
          end
        end
      end
      void'(read_queue.pop_front());
    end

    if (reset_sampled || rst_n) begin
      check_that(!$isunknown({ca_cmd, ca_bank, ca_addr, wr0_en, wr1_en, rsp_valid, rsp_corrected, rsp_uncorrectable, credit_win, credit_wbuf, stat_lane_error, cfg_rdata, scan_out}), "control output unknown");
    end
    if (reset_sampled) begin
      check_that(ca_cmd == CMD_NOP, "command during reset");
      check_that(!wr0_en && !wr1_en, "write enable during reset");
      check_that(!rsp_valid && !stat_lane_error, "response or lane error during reset");
      check_that(!credit_win && !credit_wbuf, $sformatf("credit during reset, window %0b, buffer %0b", credit_win, credit_wbuf));
    end else begin
      check_that(scan_out == 4'd0, "scan_out not tied low");
      if (ca_cmd == CMD_NOP) begin
        check_that(ca_bank == 4'd0 && ca_addr == 20'd0, "NOP with bank or address");
      end else begin
        check_that(cycle - last_command[ca_bank] >= t_rc, $sformatf("bank %0d commands %0d cycles apart", ca_bank, cycle - last_command[ca_bank]));
        last_command[ca_bank] = cycle;
      end
      if (ca_cmd == CMD_REFRESH) begin
        // the window registers a refresh's readiness a cycle ahead, so one that was pending may
        // still show up to the third cycle in which REF_INTERVAL holds 0
        if (interval_held == 16'd0) begin
          zero_refresh_cycles.push_back(int'(cycle - interval_zero_start) + 1);
          check_that(cycle - interval_zero_start < 3,
                     $sformatf("REFRESH in cycle %0d in which REF_INTERVAL holds 0", cycle - interval_zero_start + 1));
        end
        check_that(ca_addr == 20'd0, "REFRESH with an address");
        check_that(ca_bank == 4'(refresh_next_bank), $sformatf("REFRESH of bank %0d, expected %0d", ca_bank, refresh_next_bank));
        check_that(cycle - last_refresh[ca_bank] <= 16 * ref_interval + 64, $sformatf("bank %0d refreshed after %0d cycles", ca_bank, cycle - last_refresh[ca_bank]));
        last_refresh[ca_bank] = cycle;
        refresh_next_bank = (refresh_next_bank + 1) % 16;
        refreshes_seen++;
      end
      if (ca_cmd == CMD_READ || ca_cmd == CMD_WRITE) begin
        if (ca_cmd == CMD_READ) begin
          reads_seen++;
          read_spacing = int'(cycle - last_read);
          check_that(cycle - last_read >= 4, "READs closer than four cycles");
          check_that(cycle - last_write >= t_ta, "READ closer than T_TA to a WRITE");
          last_read = cycle;
        end else begin
          check_that(cycle - last_write >= 4, "WRITEs closer than four cycles");
          check_that(cycle - last_read >= t_ta, "WRITE closer than T_TA to a READ");
          last_write = cycle;
        end
        slot_address = (ca_addr - 20'(current_base)) & 20'hFFFFF;
        check_that(slot_address < 32, $sformatf("address %h is not BASE plus a slot", ca_addr));
        if (bank_queue[ca_bank].size() == 0) begin
          check_that(1'b0, $sformatf("command to bank %0d with no request", ca_bank));
        end else begin
          request = bank_queue[ca_bank].pop_front();
          check_that(request.is_write == (ca_cmd == CMD_WRITE), $sformatf("bank %0d command out of order", ca_bank));
          // with refresh off, an older request of the same kind whose bank was free must go first
          if (ref_interval == 0) begin
            for (int bank = 0; bank < 16; bank++) begin
              if (bank != ca_bank && bank_queue[bank].size() > 0) begin
                if (bank_queue[bank][0].is_write == request.is_write && bank_queue[bank][0].order < request.order && bank_queue[bank][0].sent <= cycle - 3 && cycle - last_command[bank] >= t_rc) begin
                  check_that(1'b0, $sformatf("request %0d to bank %0d passed the older request %0d to free bank %0d", request.order, ca_bank, bank_queue[bank][0].order, bank));
                end
              end
            end
          end
          check_that(request.slot == slot_address[4:0], $sformatf("bank %0d slot %0d, expected %0d", ca_bank, slot_address, request.slot));
          key = memory_key(ca_bank, ca_addr);
          if (ca_cmd == CMD_WRITE) begin
            write_queue.push_back('{cycle + longint'(write_latency()), key, 0, encode({1'b1, request.content}), '0});
            writes_issued[key] = count_of(writes_issued, key) + 1;
          end else begin
            response.tag = request.tag;
            response.content = request.content;
            response.known = request.known;
            response.single_error = 1'b0;
            response.double_error = 1'b0;
            response.issued = cycle;

            // the burst that loses a beat and every later one are flagged, except that beat 0 lost
            // after a gap is flagged only from the lane's next gap on
            lost_lane_here = -1;
            if (loss_follows) begin
              spacing_after_loss = read_spacing;
              loss_follows = 1'b0;
            end
            if (lose_lane >= 0 && (lose_gap < 0 || lose_gap == int'(read_spacing > 4))) begin
              lost_lane_here = lose_lane;
              lost_spacing = read_spacing;
              spacing_after_loss = 0;
              loss_follows = 1'b1;
              slipped_state = 1'b1;
              late_state = 1'b1;
              limit_state = lose_beat == 0 && lose_gap == 1;
              limit_lane = lose_lane;
              lose_lane = -1;
            end
            if (limit_state && lost_lane_here < 0 && read_spacing == 4 && gap_beat[limit_lane] > beats_driven[limit_lane]) begin
              limit_back_to_back++;
            end
            response.slipped = slipped_state && !limit_state;
            response.limit = limit_state;
            response.late = late_state;
            flips = '0;
            if ($urandom_range(99) < error_percent && request.known) begin
              first = $urandom_range(287);
              flips[first] = 1'b1;
              if ($urandom_range(1) == 1) begin
                second = (first + 1 + $urandom_range(286)) % 288;
                flips[second] = 1'b1;
                response.double_error = 1'b1;
              end else begin
                response.single_error = 1'b1;
              end
            end
            response_queue.push_back(response);
            read_queue.push_back('{cycle + longint'(read_latency) - 1, key, flips, count_of(writes_issued, key), lost_lane_here, lose_beat, read_spacing == 4});
          end
        end
      end

      // write lanes
      if (write_queue.size() > 0 && cycle >= write_queue[0].start) begin
        check_that(wr0_en && wr1_en, $sformatf("write beat %0d missing", write_queue[0].beats));
        burst = write_queue[0].expected;
        check_that({wr1_data, wr0_data} == burst[write_queue[0].beats*72 +: 72], $sformatf("write beat %0d data", write_queue[0].beats));
        burst = write_queue[0].captured;
        burst[write_queue[0].beats*72 +: 72] = {wr1_data, wr0_data};
        write_queue[0].captured = burst;
        write_queue[0].beats++;
        if (write_queue[0].beats == 4) begin
          memory[write_queue[0].key] = write_queue[0].captured;
          writes_done[write_queue[0].key] = count_of(writes_done, write_queue[0].key) + 1;
          void'(write_queue.pop_front());
        end
      end else begin
        check_that(!wr0_en && !wr1_en, "write enable without a write");
      end
    end
  end

  // read lanes, data changes 300 ps after the rqk rise; the beats of a burst are consecutive, and
  // so are two bursts whose READs were four cycles apart. The lane's phase drifts against
  // clk_core, so the second burst's first beat is driven after the first burst's last beat
  // even where its own time has not yet come.
  bit     in_burst [2];
  bit     burst_closed [2];
  bit     stray_beats;
  bit     stray_driven [2];
  int     released_rises [2];
  int     stray_released [2][2];
  int     stray_in_reset;
  int     stray_after_reset;
  longint last_rise [2];

  task automatic drive_lane(input int lane, output logic valid, inout logic [35:0] data);
    bit follows;
    follows = burst_closed[lane];
    burst_closed[lane] = 1'b0;
    stray_driven[lane] = 1'b0;
    if (lane_queue[lane].size() > 0 && (in_burst[lane] || lane_queue[lane][0].time_ps <= $time || (lane_queue[lane][0].chained && follows))) begin
      burst_closed[lane] = lane_queue[lane][0].closes;
      valid = 1'b1;
      data = lane_queue[lane][0].data;
      arrived[lane].push_back(data);
      beats_driven[lane]++;
      gap_watch[lane] = gap_watch[lane] || lane_queue[lane][0].after_loss;
      in_burst[lane] = !lane_queue[lane][0].last;
      void'(lane_queue[lane].pop_front());
    end else if (stray_beats && !in_burst[lane] && (!rst_n || released_rises[lane] <= 1)) begin
      valid = 1'b1;
      data = 36'(~data);
      stray_driven[lane] = 1'b1;
    end else begin
      valid = 1'b0;
      data = 36'(~data);
      if (gap_watch[lane]) begin
        gap_watch[lane] = 1'b0;
        gap_beat[lane] = beats_driven[lane];
      end
    end
  endtask

  // rises with rst_n high since it last fell, and the stray beats they take
  task automatic note_rise(input int lane, input logic valid);
    last_rise[lane] = $time;
    released_rises[lane] = rst_n ? released_rises[lane] + 1 : 0;
    if (valid && stray_driven[lane] && !rst_n) begin
      stray_in_reset++;
    end
    if (valid && stray_driven[lane] && rst_n) begin
      check_that(released_rises[lane] <= 2, $sformatf("lane %0d stray beat at rise %0d after the reset", lane, released_rises[lane]));
      if (released_rises[lane] <= 2) begin
        stray_released[lane][released_rises[lane] - 1]++;
        stray_after_reset++;
      end
    end
  endtask

  function automatic bit clear_of_rqk(input longint time_ps);
    longint phase;
    for (int lane = 0; lane < 2; lane++) begin
      phase = (time_ps - last_rise[lane]) % CORE_PERIOD;
      if (phase < 100 || phase > CORE_PERIOD - 100) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  always @(posedge rqk0) begin
    note_rise(0, rd0_valid);
    #300;
    drive_lane(0, rd0_valid, rd0_data);
  end

  always @(posedge rqk1) begin
    note_rise(1, rd1_valid);
    #300;
    drive_lane(1, rd1_valid, rd1_data);
  end

  // credits and responses, sampled at the rising edge
  logic         rsp_valid_last;
  logic         response_held;
  logic [283:0] held_response;
  logic [283:0] response_fields;

  assign response_fields = {rsp_tag, rsp_data, rsp_next, rsp_queue, rsp_corrected, rsp_uncorrectable};

  always @(posedge clk_core) begin
    rsp_valid_last <= rsp_valid && !rsp_ready;
    response_held <= rst_n && rsp_valid && !rsp_ready;
    held_response <= response_fields;
  end

  always @(posedge clk_core) begin
    response_t    expected;
    logic [287:0] received;
    int           edges;
    bit           after_gap;
    rsp_ready_first = !rsp_valid_last;
    if (rst_n) begin
      if (credit_win) begin
        window_credits++;
      end
      if (credit_wbuf) begin
        buffer_credits++;
      end
      check_that(window_credits <= WINDOW_DEPTH && buffer_credits <= WBUF_DEPTH, "more credits returned than spent");
      if (stat_lane_error) begin
        lane_errors_seen++;
      end
      check_that(!stat_lane_error || slipped_state, "stat_lane_error without a slipped lane");

      // first cycle of each response
      if (rsp_valid && rsp_ready_first && response_queue.size() > 0) begin
        edges = int'(cycle - response_queue[0].issued) + 1;
        latency_low = (latency_low == 0 || edges < latency_low) ? edges : latency_low;
        latency_high = (edges > latency_high) ? edges : latency_high;
        // the later lane's latency sets L, and after a lost beat each burst waits for a beat of
        // the next one, so only its earliest edge is known
        if (response_queue[0].late) begin
          check_that(edges >= read_latency + lane_offset + 9,
                     $sformatf("tag %0d shown %0d edges after its READ after a lost beat, read latency %0d", rsp_tag, edges, read_latency + lane_offset));
        end else begin
          check_that(edges == read_latency + lane_offset + 9 || edges == read_latency + lane_offset + 10,
                     $sformatf("tag %0d shown %0d edges after its READ, read latency %0d", rsp_tag, edges, read_latency + lane_offset));
        end
        if (response_queue[0].limit) begin
          // a burst that takes a beat driven after the lane's next gap is flagged, and one before
          // it is decoded by the code alone
          after_gap = beats_taken[limit_lane] + 3 >= gap_beat[limit_lane];
          if (after_gap) begin
            check_that(stat_lane_error, $sformatf("stat_lane_error low with the first cycle of tag %0d, after the gap of lane %0d", rsp_tag, limit_lane));
          end else begin
            check_that(!stat_lane_error, $sformatf("stat_lane_error high with the first cycle of tag %0d, before the gap of lane %0d", rsp_tag, limit_lane));
          end
        end else begin
          check_that(stat_lane_error == response_queue[0].slipped,
                     $sformatf("stat_lane_error %0b with the first cycle of tag %0d", stat_lane_error, rsp_tag));
        end
      end else begin
        check_that(!stat_lane_error, "stat_lane_error outside the first cycle of a response");
      end

      // response held until taken
      if (response_held) begin
        check_that(rsp_valid, $sformatf("rsp_valid fell with tag %0d not taken", held_response[283:279]));
        check_that(response_fields == held_response, $sformatf("response of tag %0d changed before rsp_ready", held_response[283:279]));
      end

      if (rsp_valid && rsp_ready) begin
        received_responses++;
        if (response_queue.size() == 0) begin
          check_that(1'b0, "response without a READ");
        end else begin
          expected = response_queue.pop_front();
          outstanding_reads--;
          after_gap = expected.limit && beats_taken[limit_lane] + 3 >= gap_beat[limit_lane];
          check_that(rsp_tag == expected.tag, $sformatf("tag %0d, expected %0d", rsp_tag, expected.tag));

          // the burst as the lanes delivered it, beat by beat in pop order
          received = '0;
          if (arrived[0].size() < 4 || arrived[1].size() < 4) begin
            check_that(1'b0, $sformatf("response of tag %0d before its beats arrived", rsp_tag));
          end else begin
            for (int beat_number = 0; beat_number < 4; beat_number++) begin
              received[beat_number*72 +: 36] = arrived[0].pop_front();
              received[beat_number*72 + 36 +: 36] = arrived[1].pop_front();
            end
            beats_taken[0] += 4;
            beats_taken[1] += 4;
          end
          if (rsp_uncorrectable) begin
            check_that({rsp_queue, rsp_next, rsp_data} == decode(received)[276:0],
                       $sformatf("data of uncorrectable tag %0d differs from the decoded burst", rsp_tag));
          end
          if (expected.slipped) begin
            slipped_responses++;
          end
          if (rsp_corrected) begin
            corrected_seen++;
          end
          if (rsp_uncorrectable) begin
            uncorrectable_seen++;
          end
          if (expected.limit && !after_gap) begin
            limit_bursts++;
            limit_clean += !rsp_uncorrectable;
          end
          if (after_gap) begin
            flagged_after_gap++;
          end
          if (expected.slipped || after_gap) begin
            check_that(rsp_uncorrectable && !rsp_corrected, "slipped lane not flagged");
          end else if (expected.limit) begin
            // before the gap the code alone gives the flags and the data
            check_that({rsp_corrected, rsp_uncorrectable} == code_flags(received),
                       $sformatf("flags %0b%0b of tag %0d before the gap of lane %0d, the code gives %02b",
                                 rsp_corrected, rsp_uncorrectable, rsp_tag, limit_lane, code_flags(received)));
            check_that({rsp_queue, rsp_next, rsp_data} == decode(received)[276:0],
                       $sformatf("data of tag %0d before the gap of lane %0d differs from the decoded burst", rsp_tag, limit_lane));
          end else if (!expected.known) begin
            check_that(rsp_uncorrectable && !rsp_corrected, "unwritten slot not flagged");
          end else if (expected.double_error) begin
            check_that(rsp_uncorrectable && !rsp_corrected, "double error not flagged");
          end else begin
            check_that(rsp_corrected == expected.single_error && !rsp_uncorrectable, "error flags");
            check_that({rsp_queue, rsp_next, rsp_data} == expected.content, $sformatf("response data for tag %0d", rsp_tag));
          end
        end
      end
    end
  end

  // the top keeps rsp_ready low for at most two cycles in a row
  int ready_low;

  always @(negedge clk_core) begin
    if (ready_low >= 2 || $urandom_range(99) < ready_percent) begin
      rsp_ready = 1'b1;
      ready_low = 0;
    end else begin
      rsp_ready = 1'b0;
      ready_low++;
    end
  end

  // register bus
  task automatic cfg_access(input bit write, input logic [1:0] address, input logic [31:0] value, output logic [31:0] read_value);
    @(negedge clk_core);
    cfg_sel = 1'b1;
    cfg_write = write;
    cfg_addr = address;
    cfg_wdata = value;
    @(negedge clk_core);
    cfg_sel = 1'b0;
    cfg_write = 1'b0;
    cfg_wdata = 32'hDEADBEEF;
    @(negedge clk_core);
    read_value = cfg_rdata;
    @(negedge clk_core);
    check_that(cfg_rdata == read_value, "cfg_rdata not held");
  endtask

  task automatic program_registers();
    logic [31:0] value;
    logic [31:0] timing;
    cfg_access(1'b0, 2'd0, 32'd0, value);
    check_that(value == 32'h0008020A, $sformatf("TIMING reset value %h", value));
    cfg_access(1'b0, 2'd2, 32'd0, value);
    check_that(value == 32'd256, $sformatf("REF_INTERVAL reset value %h", value));
    timing = {11'd0, 5'(t_wl), 4'd0, 4'(t_ta), 3'd0, 5'(t_rc)};
    cfg_access(1'b1, 2'd0, timing | 32'hFFE0F0E0, value);
    check_that(value == timing, $sformatf("TIMING read back %h after write", value));
    cfg_access(1'b1, 2'd1, 32'(base_address) | 32'hFFF00000, value);
    current_base = base_address;
    check_that(value == 32'(base_address), $sformatf("BASE read back %h", value));
    cfg_access(1'b1, 2'd2, 32'(ref_interval) | 32'hFFFF0000, value);
    check_that(value == 32'(ref_interval), $sformatf("REF_INTERVAL read back %h", value));
    cfg_access(1'b1, 2'd3, 32'hFFFFFFFF, value);
    check_that(value == 32'd0, "address 3 does not read zero");
    cfg_access(1'b0, 2'd0, 32'd0, value);
    check_that(value == timing, "TIMING changed by an access to address 3");
  endtask

  // one request cycle; the write is older than a read sent with it
  task automatic send_requests(input bit allow_unknown);
    @(negedge clk_core);
    drive_requests(allow_unknown);
  endtask

  task automatic drive_requests(input bit allow_unknown);
    logic [276:0] content;
    int       slot;
    bit       send_write;
    bit       send_read;
    req_wr_valid = 1'b0;
    req_rd_valid = 1'b0;
    send_write = ($urandom_range(99) < write_percent) && window_credits >= 1 && buffer_credits >= 1;
    send_read = ($urandom_range(99) < read_percent) && window_credits >= (send_write ? 2 : 1) && outstanding_reads < 32;
    if (send_write) begin
      if (stream) begin
        slot = (stream_bank % 16) * 32 + (stream_bank / 16) % 32;
        stream_bank++;
      end else begin
        slot = $urandom_range(511);
      end
      content = {9'($urandom()), 12'($urandom()), {8{32'($urandom())}}};
      slot_content[slot] = content;
      slot_known[slot] = 1'b1;
      req_wr_valid = 1'b1;
      req_wr_slot = 9'(slot);
      req_wr_queue = content[276:268];
      req_wr_next = content[267:256];
      req_wr_data = content[255:0];
    end else begin
      req_wr_slot = 9'($urandom());
      req_wr_data = {8{32'($urandom())}};
    end
    if (send_read) begin
      if (stream) begin
        slot = (stream_bank % 16) * 32 + $urandom_range(31);
        stream_bank++;
      end else begin
        slot = $urandom_range(511);
      end
      if (!stream && (!allow_unknown || $urandom_range(99) < 97)) begin
        for (int attempt = 0; attempt < 64 && !slot_known[slot]; attempt++) begin
          slot = $urandom_range(511);
        end
      end
      if (!allow_unknown && !slot_known[slot]) begin
        send_read = 1'b0;
      end
    end
    if (send_read) begin
      req_rd_valid = 1'b1;
      req_rd_slot = 9'(slot);
      req_rd_tag = 5'($urandom());
    end else begin
      req_rd_slot = 9'($urandom());
    end
    book_requests();
    if (recording) begin
      recorded.push_back('{req_wr_valid, req_wr_slot, req_wr_next, req_wr_queue, req_wr_data, req_rd_valid, req_rd_slot, req_rd_tag});
    end
  endtask

  // the model takes the requests as the ports show them, the write first
  task automatic book_requests();
    request_t request;
    if (req_wr_valid) begin
      request.is_write = 1'b1;
      request.slot = req_wr_slot[4:0];
      request.tag = '0;
      request.content = {req_wr_queue, req_wr_next, req_wr_data};
      request.known = 1'b1;
      request.order = sent_requests;
      request.sent = cycle;
      bank_queue[req_wr_slot[8:5]].push_back(request);
      slot_content[req_wr_slot] = request.content;
      slot_known[req_wr_slot] = 1'b1;
      window_credits--;
      buffer_credits--;
      sent_requests++;
    end
    if (req_rd_valid) begin
      request.is_write = 1'b0;
      request.slot = req_rd_slot[4:0];
      request.tag = req_rd_tag;
      request.content = slot_content[req_rd_slot];
      request.known = slot_known[req_rd_slot];
      request.order = sent_requests;
      request.sent = cycle;
      bank_queue[req_rd_slot[8:5]].push_back(request);
      window_credits--;
      outstanding_reads++;
      sent_requests++;
    end
  endtask

  task automatic replay_requests(input port_requests_t requests);
    {req_wr_valid, req_wr_slot, req_wr_next, req_wr_queue, req_wr_data} =
      {requests.wr_valid, requests.wr_slot, requests.wr_next, requests.wr_queue, requests.wr_data};
    {req_rd_valid, req_rd_slot, req_rd_tag} = {requests.rd_valid, requests.rd_slot, requests.rd_tag};
    book_requests();
  endtask

  function automatic logic [27:0] command_outputs();
    return {ca_cmd, ca_bank, ca_addr, credit_win, credit_wbuf};
  endfunction

  function automatic int bank_requests();
    int count;
    count = 0;
    for (int bank = 0; bank < 16; bank++) begin
      count += bank_queue[bank].size();
    end
    return count;
  endfunction

  task automatic idle_requests();
    @(negedge clk_core);
    req_wr_valid = 1'b0;
    req_rd_valid = 1'b0;
  endtask

  task automatic drain(input int limit);
    for (int wait_cycle = 0; wait_cycle < limit; wait_cycle++) begin
      idle_requests();
      if (window_credits == WINDOW_DEPTH && buffer_credits == WBUF_DEPTH && response_queue.size() == 0 && write_queue.size() == 0 && lane_queue[0].size() == 0 && lane_queue[1].size() == 0) begin
        break;
      end
    end
  endtask

  task automatic apply_reset(input int length);
    @(negedge clk_core);
    hold_reset(length);
  endtask

  task automatic hold_reset(input int length);
    rst_n = 1'b0;
    req_wr_valid = 1'b0;
    req_rd_valid = 1'b0;
    repeat (length) @(negedge clk_core);
    check_that(lane_queue[0].size() == 0 && lane_queue[1].size() == 0, "read beats still due after the reset");
    rst_n = 1'b1;
    forget_state();
    current_base = 0;
  endtask

  // stray beats on both lanes from four cycles before the end of a reset up to the second rqk
  // rise after it, with nothing outstanding
  task automatic reset_with_stray_beats(input int round);
    int delay;
    @(negedge clk_core);
    rst_n = 1'b0;
    req_wr_valid = 1'b0;
    req_rd_valid = 1'b0;
    repeat (23) @(negedge clk_core);
    stray_beats = 1'b1;
    stray_released = '{'{0, 0}, '{0, 0}};
    repeat (4) @(negedge clk_core);
    check_that(lane_queue[0].size() == 0 && lane_queue[1].size() == 0 && !in_burst[0] && !in_burst[1], "read beats still due at a reset with stray beats");

    // rst_n rises clear of every rqk rise, since the order of two events in one time step would
    // decide which rise counts as the first after it
    delay = (round * 70) % 500;
    for (int attempt = 0; attempt < 20 && !clear_of_rqk($time + delay); attempt++) begin
      delay = (delay + 25) % 500;
    end
    check_that(clear_of_rqk($time + delay), "no rise of rst_n clear of the rqk rises");
    #(delay);
    rst_n = 1'b1;
    forget_state();
    current_base = 0;
    wait (released_rises[0] >= 3 && released_rises[1] >= 3);
    stray_beats = 1'b0;
    for (int lane = 0; lane < 2; lane++) begin
      check_that(stray_released[lane][0] == 1 && stray_released[lane][1] == 1,
                 $sformatf("lane %0d stray beats at the first and second rqk rise after the reset: %0d and %0d",
                           lane, stray_released[lane][0], stray_released[lane][1]));
    end
  endtask

  // watchdog
  initial begin
    #(64'd400_000_000);
    $display("ERROR: watchdog");
    $display("FAIL");
    $finish;
  end

  initial begin
    logic [31:0] value;
    beat_t       extra;
    int          responses_before_reset;
    int          refreshes_before_stop;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("t_rc=%d", t_rc));
    void'($value$plusargs("t_ta=%d", t_ta));
    void'($value$plusargs("t_wl=%d", t_wl));
    void'($value$plusargs("latency=%d", read_latency));
    void'($value$plusargs("lane_offset=%d", lane_offset));
    void'($value$plusargs("ref_interval=%d", ref_interval));
    void'($value$plusargs("requests=%d", requests));
    void'($value$plusargs("errors=%d", error_percent));
    void'($value$plusargs("ready=%d", ready_percent));
    mid_reset = $test$plusargs("mid_reset");
    stream = $test$plusargs("stream");
    lane_slip = $test$plusargs("lane_slip");
    lane_loss = $test$plusargs("lane_loss");
    gap_loss = $test$plusargs("gap_loss");
    credit_reset = $test$plusargs("credit_reset");
    lane_reset = $test$plusargs("lane_reset");
    void'($value$plusargs("lost_beat=%d", lost_beat));
    void'($urandom(seed));
    forget_state();

    // reset, then the first access in the first cycle after it
    repeat (30) @(negedge clk_core);
    rst_n = 1'b1;
    forget_state();
    program_registers();

    // traffic
    if (stream) begin
      write_percent = 100;
      read_percent = 0;
      while (stream_bank < 512) begin
        send_requests(1'b0);
      end
      drain(2000);
      write_percent = 0;
      read_percent = 100;
      reads_before_stream = reads_seen;
    end
    for (int index = 0; index < requests; index++) begin
      send_requests(1'b1);
    end
    if (stream) begin
      check_that(reads_seen - reads_before_stream >= (requests - 40) / 4, $sformatf("%0d READs in %0d cycles of read stream", reads_seen - reads_before_stream, requests));
    end
    drain(2000);

    // reset in mid-traffic, then traffic again
    if (mid_reset) begin
      for (int index = 0; index < 200; index++) begin
        send_requests(1'b1);
      end
      apply_reset(27);
      responses_before_reset = received_responses;
      write_percent = 100;
      drive_requests(1'b0);
      write_percent = 45;
      cfg_sel = 1'b1;
      cfg_write = 1'b0;
      cfg_addr = 2'd0;
      @(negedge clk_core);
      cfg_sel = 1'b0;
      req_wr_valid = 1'b0;
      req_rd_valid = 1'b0;
      @(negedge clk_core);
      check_that(cfg_rdata == 32'h0008020A, "TIMING not reset, or the first access after reset lost");
      for (int index = 0; index < 20; index++) begin
        read_percent = 100;
        send_requests(1'b0);
        read_percent = 45;
      end
      drain(2000);
      check_that(received_responses > responses_before_reset, "no response after the first request after reset");
      for (int slot = 0; slot < 512; slot++) begin
        slot_known[slot] = 1'b0;
      end
      program_registers();
      for (int index = 0; index < requests / 2; index++) begin
        send_requests(1'b0);
      end
      drain(2000);
    end

    // one extra beat on lane 1, and after a reset on lane 0, puts the lanes out of step
    if (lane_slip) begin
      for (int lane = 1; lane >= 0; lane--) begin
        int slipped_before;
        int errors_before;
        slipped_before = slipped_responses;
        errors_before = lane_errors_seen;
        extra.time_ps = $time;
        extra.data = '1;
        extra.last = 1'b1;
        lane_queue[lane].push_back(extra);
        repeat (4) idle_requests();
        slipped_state = 1'b1;
        for (int index = 0; index < 200; index++) begin
          send_requests(1'b0);
        end
        drain(2000);
        check_that(slipped_responses > slipped_before && lane_errors_seen - errors_before == slipped_responses - slipped_before,
                   $sformatf("%0d stat_lane_error pulses for %0d bursts after an extra beat on lane %0d",
                             lane_errors_seen - errors_before, slipped_responses - slipped_before, lane));
        apply_reset(27);
        program_registers();
      end
      for (int index = 0; index < 200; index++) begin
        send_requests(1'b0);
      end
      drain(2000);
    end

    // lane 0, then lane 1 and then lane 0 again lose a beat of one burst; a burst that loses
    // beat 0 follows the previous one with no gap, its READ four cycles after the previous READ
    if (lane_loss) begin
      int loss_lane [3];
      int loss_beat [3];
      loss_lane = '{0, 1, 0};
      loss_beat = '{lost_beat, (lost_beat + 1) % 4, (lost_beat + 1) % 4};
      for (int phase = 0; phase < 3; phase++) begin
        int slipped_before;
        int errors_before;
        slipped_before = slipped_responses;
        errors_before = lane_errors_seen;
        lose_beat = loss_beat[phase];
        if (lose_beat == 0) begin
          // a read stream keeps the READs four cycles apart on both sides of the lost beat
          for (int index = 0; index < 100; index++) begin
            send_requests(1'b0);
          end
          lose_lane = loss_lane[phase];
          lose_gap = 0;
          write_percent = 0;
          read_percent = 100;
          for (int index = 0; index < 40; index++) begin
            send_requests(1'b0);
          end
          write_percent = 45;
          read_percent = 45;
          for (int index = 0; index < 60; index++) begin
            send_requests(1'b0);
          end
        end else begin
          lose_lane = loss_lane[phase];
          lose_gap = -1;
          for (int index = 0; index < 200; index++) begin
            send_requests(1'b0);
          end
        end
        drain(2000);
        check_that(lose_lane < 0 && late_state, $sformatf("no READ to lose beat %0d on lane %0d", loss_beat[phase], loss_lane[phase]));
        if (lose_beat == 0) begin
          check_that(lost_spacing == 4 && spacing_after_loss == 4,
                     $sformatf("the READ whose beat 0 lane %0d lost came %0d cycles after the previous READ and %0d before the next, four expected",
                               loss_lane[phase], lost_spacing, spacing_after_loss));
        end
        check_that(slipped_responses > slipped_before && lane_errors_seen - errors_before == slipped_responses - slipped_before,
                   $sformatf("%0d stat_lane_error pulses for %0d bursts after lane %0d lost beat %0d",
                             lane_errors_seen - errors_before, slipped_responses - slipped_before, loss_lane[phase], lose_beat));

        // the last burst lacks a beat of the lane that lost one, so its response stays due
        check_that(response_queue.size() == 1,
                   $sformatf("%0d responses due after lane %0d lost a beat, one expected", response_queue.size(), loss_lane[phase]));
        apply_reset(27);
        program_registers();
      end
      lose_gap = -1;
      for (int index = 0; index < 200; index++) begin
        send_requests(1'b0);
      end
      drain(2000);
    end

    // lane 0 loses beat 0 of a burst that follows a gap, and the bursts after it follow with no
    // gap until the read stream stops; only those that take a beat after the lane's next gap
    // are flagged
    if (gap_loss) begin
      write_percent = 100;
      read_percent = 0;
      for (int index = 0; index < 64; index++) begin
        send_requests(1'b0);
      end
      drain(2000);
      repeat (20) idle_requests();

      lose_lane = 0;
      lose_beat = 0;
      lose_gap = 1;
      write_percent = 0;
      read_percent = 100;
      for (int stream_round = 0; stream_round < 2; stream_round++) begin
        for (int index = 0; index < 60; index++) begin
          send_requests(1'b0);
        end
        for (int wait_cycle = 0; wait_cycle < 400 && bank_requests() > 0; wait_cycle++) begin
          idle_requests();
        end
        repeat (20) idle_requests();
      end
      drain(2000);
      write_percent = 45;
      read_percent = 45;
      lose_gap = -1;
      check_that(lose_lane < 0 && limit_state, "no READ after a gap to lose beat 0 on lane 0");
      check_that(lost_spacing > 4, $sformatf("the READ whose beat 0 lane 0 lost came %0d cycles after the previous READ", lost_spacing));
      check_that(gap_beat[0] < beats_driven[0], "no gap on lane 0 after the lost beat");
      check_that(flagged_after_gap > 0, "no burst after the gap of lane 0");
      check_that(limit_back_to_back >= 4, $sformatf("%0d READs four cycles apart after the lost beat before the gap of lane 0", limit_back_to_back));
      check_that(response_queue.size() == 1,
                 $sformatf("%0d responses due after lane 0 lost a beat, one expected", response_queue.size()));
      $display("channel_tb: lane 0 lost beat 0 of a READ %0d cycles after the previous one, then %0d READs four cycles apart; %0d bursts before its next gap, %0d of them without rsp_uncorrectable; %0d bursts flagged from the gap on",
               lost_spacing, limit_back_to_back, limit_bursts, limit_clean, flagged_after_gap);
      apply_reset(27);
      program_registers();
      for (int index = 0; index < 200; index++) begin
        send_requests(1'b0);
      end
      drain(2000);
    end

    // resets whose first edge starts a cycle with a credit due, found by recording traffic and
    // replaying it after the same reset and register writes
    if (credit_reset) begin
      logic [27:0] observed [$];
      int          target [3];
      int          kind;
      apply_reset(27);
      program_registers();
      recorded.delete();
      recording = 1'b1;
      for (int index = 0; index < 300; index++) begin
        send_requests(1'b0);
        observed.push_back(command_outputs());
      end
      recording = 1'b0;
      drain(2000);

      // both credits, the buffer credit alone, the window credit alone
      target = '{-1, -1, -1};
      for (int index = 40; index < observed.size(); index++) begin
        case (observed[index][1:0])
          2'b11: kind = 0;
          2'b01: kind = 1;
          2'b10: kind = 2;
          default: kind = -1;
        endcase
        if (kind >= 0 && target[kind] < 0) begin
          target[kind] = index;
        end
      end
      $display("channel_tb: resets at cycles %0d, %0d and %0d of the recorded traffic (both credits, buffer credit, window credit)",
               target[0], target[1], target[2]);
      for (kind = 0; kind < 3; kind++) begin
        check_that(target[kind] >= 40, $sformatf("no recorded cycle for credit reset %0d", kind));
        if (target[kind] >= 40) begin
          apply_reset(27);
          program_registers();
          for (int index = 0; index < target[kind]; index++) begin
            @(negedge clk_core);
            check_that(command_outputs() == observed[index], $sformatf("replayed traffic differs from the recording in its cycle %0d", index));
            if (index < target[kind] - 1) begin
              replay_requests(recorded[index]);
            end
          end
          hold_reset(27);
          program_registers();
        end
      end
      for (int index = 0; index < 200; index++) begin
        send_requests(1'b0);
      end
      drain(2000);
    end

    // stray beats around the end of a reset, then ordinary traffic
    if (lane_reset) begin
      for (int round = 0; round < 8; round++) begin
        int responses_before;
        drain(2000);
        reset_with_stray_beats(round);
        program_registers();
        responses_before = received_responses;
        for (int index = 0; index < 40; index++) begin
          send_requests(1'b0);
        end
        drain(2000);
        check_that(received_responses > responses_before, $sformatf("no response after the stray beats of round %0d", round));
      end
      $display("channel_tb: %0d stray beats in reset and %0d at the first two rqk rises after it", stray_in_reset, stray_after_reset);
    end

    // REF_INTERVAL 1 and then 0, three times. The last two writes of 0 are timed from a REFRESH,
    // which comes every other cycle at REF_INTERVAL 1, to put refreshes in the first and third
    // cycles at 0 and then in the second, where a clear one cycle late would add one in the fourth.
    for (int stop = 0; stop < 3; stop++) begin
      int    wait_cycles;
      string landed;
      for (int bank = 0; bank < 16; bank++) begin
        last_refresh[bank] = cycle;
      end
      refreshes_before_stop = refreshes_seen;
      cfg_access(1'b1, 2'd2, 32'd1, value);
      repeat (100) idle_requests();
      check_that(refreshes_seen - refreshes_before_stop >= 20,
                 $sformatf("%0d refreshes in 100 cycles at REF_INTERVAL 1", refreshes_seen - refreshes_before_stop));

      if (stop > 0) begin
        wait_cycles = 0;
        while (ca_cmd != CMD_REFRESH && wait_cycles < 8) begin
          idle_requests();
          wait_cycles++;
        end
        check_that(ca_cmd == CMD_REFRESH, $sformatf("no REFRESH to time write %0d of REF_INTERVAL 0", stop));
        if (stop == 1) begin
          idle_requests();
        end
      end
      zero_refresh_cycles.delete();
      cfg_access(1'b1, 2'd2, 32'd0, value);
      repeat (300) idle_requests();

      landed = "";
      foreach (zero_refresh_cycles[index]) begin
        landed = {landed, $sformatf(" %0d", zero_refresh_cycles[index])};
      end
      $display("channel_tb: REF_INTERVAL 0 from cycle %0d, REFRESH in its cycles:%s", interval_zero_start,
               (landed == "") ? " none" : landed);
      if (stop == 1) begin
        check_that(zero_refresh_cycles.size() >= 2 && zero_refresh_cycles[0] == 1 && zero_refresh_cycles[1] == 3,
                   $sformatf("REFRESH timed for cycles 1 and 3 of REF_INTERVAL 0 came in cycles:%s", landed));
      end
      if (stop == 2) begin
        check_that(zero_refresh_cycles.size() >= 1 && zero_refresh_cycles[0] == 2,
                   $sformatf("REFRESH timed for cycle 2 of REF_INTERVAL 0 came in cycles:%s", landed));
      end
    end

    check_that(window_credits == WINDOW_DEPTH, $sformatf("%0d window credits back", window_credits));
    check_that(buffer_credits == WBUF_DEPTH, $sformatf("%0d buffer credits back", buffer_credits));
    check_that(response_queue.size() == 0, $sformatf("%0d responses missing", response_queue.size()));
    check_that(refreshes_seen > 0 || ref_interval == 0, "no refresh");
    check_that(error_percent == 0 || corrected_seen > 0, "no corrected response");
    $display("channel_tb: %0d requests, %0d responses, %0d refreshes, %0d corrected, %0d uncorrectable, %0d lane errors, %0d cycles",
             sent_requests, received_responses, refreshes_seen, corrected_seen, uncorrectable_seen, lane_errors_seen, cycle);
    $display("channel_tb: READ on ca_cmd to response shown, %0d to %0d edges at a read latency of %0d", latency_low, latency_high, read_latency + lane_offset);
    $display("channel_tb: %0d checks, %0d failed", checks, failures);
    if (failures == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

endmodule
