module phy_model #(
  parameter int CHANNEL = 0
) (
  input  logic        clk_core,
  input  logic        rst_n,
  input  logic [1:0]  ca_cmd,
  input  logic [3:0]  ca_bank,
  input  logic [19:0] ca_addr,
  input  logic [35:0] wr0_data,
  input  logic        wr0_en,
  input  logic        wck0,
  input  logic [35:0] wr1_data,
  input  logic        wr1_en,
  input  logic        wck1,
  output logic [35:0] rd0_data,
  output logic        rd0_valid,
  output logic        rqk0,
  output logic [35:0] rd1_data,
  output logic        rd1_valid,
  output logic        rqk1
);

  import bench_pkg::*;
  import reference_model_pkg::*;

  localparam int NEVER = -100000;

  // the partition takes rst_n through the top's reset register, so the
  // command bus and write lanes get three edges after rst_n falls before
  // they must be quiet.
  localparam int RESET_GRACE = 3;

  // RLDRAM contents by {bank, address}
  logic [287:0] memory [int];
  int live_cell [int];
  int pending_write [int];

  // slot order at the commands: the cycle of each WRITE not yet followed
  // by a READ, and of each address's last READ
  int unread_write [int];
  int last_read_command [int];

  int last_read;
  int last_write;
  bit last_bank_write [16];
  int last_refresh [16];
  bit refresh_late [16];
  int refresh_next_bank;
  int low_edges;
  bit reset_seen;
  bit powered_up;
  bit wck_phase_reported;
  int write_accept_cycles [16][$];

  // newest cell written to each bank
  int newest_write [16];

  // REFRESH commands counted from the last reset or REF_INTERVAL change
  int refresh_count;
  int refresh_reference;
  int refresh_reference_change;

  // READs waiting for their data lookup
  int read_lookup_cycle [$];
  int read_command_cycle [$];
  int read_key [$];
  bit read_quiet [$];
  bit read_in_order [$];

  // WRITE bursts due on the lanes
  int write_start [$];
  int write_bank [$];
  int write_address [$];
  bit write_in_order [$];
  logic [287:0] assembly;

  // beats captured at the wck rises
  logic seen_en [2];
  logic [35:0] seen_data [2];
  int seen_cycle [2];

  // read lanes
  logic rqk_q [2] = '{1'b0, 1'b0};
  logic rd_valid_q [2] = '{1'b0, 1'b0};
  logic [35:0] rd_data_q [2] = '{36'd0, 36'd0};
  real lane_due [2][$];
  logic [143:0] lane_burst [2][$];
  int lane_length [2][$];
  int lane_limit [2] = '{4, 4};
  bit lane_skip [2][$];
  bit lane_follow [2][$];
  logic [143:0] lane_current [2];
  int lane_beat [2] = '{-1, -1};
  bit lane_skip_current [2] = '{1'b0, 1'b0};
  bit lane_ended [2] = '{1'b0, 1'b0};
  int previous_read;

  random_source damage_random;

  // single errors step through the 288 codeword positions in turn
  int single_position;

  assign rqk0 = rqk_q[0];
  assign rqk1 = rqk_q[1];
  assign rd0_valid = rd_valid_q[0];
  assign rd1_valid = rd_valid_q[1];
  assign rd0_data = rd_data_q[0];
  assign rd1_data = rd_data_q[1];

  initial begin
    last_read = NEVER;
    last_write = NEVER;
    previous_read = NEVER;
    for (int bank = 0; bank < 16; bank++) begin
      last_bank_command[CHANNEL][bank] = NEVER;
      last_refresh[bank] = 0;
      refresh_late[bank] = 0;
    end
    refresh_next_bank = 0;
    seen_cycle = '{NEVER, NEVER};
    seen_en = '{1'b0, 1'b0};
    low_edges = 0;
    reset_seen = 0;
    powered_up = 0;
    wck_phase_reported = 0;
    refresh_count = 0;
    refresh_reference = 0;
    refresh_reference_change = 0;
    for (int bank = 0; bank < 16; bank++) begin
      last_bank_write[bank] = 0;
    end
    wait (configured);
    damage_random = new(run_seed * 977 + CHANNEL);
    single_position = damage_random.below(288);
  end

  // write capture
  always @(posedge wck0) begin
    seen_en[0] = wr0_en;
    seen_data[0] = wr0_data;
    seen_cycle[0] = cycle;
    check_wck_phase(0);
  end

  always @(posedge wck1) begin
    seen_en[1] = wr1_en;
    seen_data[1] = wr1_data;
    seen_cycle[1] = cycle;
    check_wck_phase(1);
  end

  // wck is the inverted clk_core, so it rises while clk_core is low
  function automatic void check_wck_phase(int lane);
    if (powered_up && clk_core !== 1'b0 && !wck_phase_reported) begin
      fail($sformatf("channel %0d: wck%0d rose while clk_core was high", CHANNEL, lane));
      wck_phase_reported = 1;
    end
  endfunction

  function automatic void forget_after_reset();
    write_start.delete();
    write_bank.delete();
    write_address.delete();
    write_in_order.delete();
    pending_write.delete();
    unread_write.delete();
    last_read_command.delete();
    newest_write = '{default: 0};
    live_cell.delete();
    foreach (read_quiet[index]) begin
      read_quiet[index] = 1;
    end
    lane_fault[CHANNEL] = 0;
    lane_suspect[CHANNEL] = 0;
    lane_first_fault[CHANNEL] = 0;
    lane_broken[CHANNEL] = 0;
    previous_read = NEVER;
  endfunction

  function automatic void restart_refresh(int now);
    refresh_count = 0;
    refresh_reference = now;
    for (int bank = 0; bank < 16; bank++) begin
      last_refresh[bank] = now;
      refresh_late[bank] = 0;
    end
    refresh_next_bank = 0;
  endfunction

  function automatic void finish_write(int now, int bank, int address, bit in_order);
    int key;
    int slot;
    int pointer;
    int id;
    string message;
    key = (bank << 20) | address;
    if ($isunknown(assembly)) begin
      fail($sformatf("channel %0d: WRITE burst to bank %0d address %05h has unknown bits", CHANNEL, bank, address));
    end
    if (assembly[287:278] !== encode_burst(assembly[277:0])[287:278]) begin
      fail($sformatf("channel %0d: WRITE burst to bank %0d address %05h has check bits %03h, expected %03h", CHANNEL, bank, address, assembly[287:278], encode_burst(assembly[277:0])[287:278]));
    end
    if (assembly[277] !== 1'b1) begin
      fail($sformatf("channel %0d: WRITE burst to bank %0d address %05h has its written flag clear", CHANNEL, bank, address));
    end
    slot = (address - base[CHANNEL]) & 32'hFFFFF;
    if (slot > 31) begin
      fail($sformatf("channel %0d: WRITE address %05h is not BASE %05h plus a slot", CHANNEL, address, base[CHANNEL]));
    end
    pointer = (CHANNEL << 9) | (bank << 5) | (slot & 31);
    id = int'(assembly[31:0]);
    // the order was judged at the commands; here the model itself runs out
    if (in_order && live_cell.exists(key)) begin
      fail($sformatf("channel %0d: WRITE data of cell %0d arrived before the READ issued ahead of it looked up cell %0d at bank %0d address %05h, which this PHY model cannot serve", CHANNEL, id, live_cell[key], bank, address));
    end
    message = note_write(id, pointer, int'(assembly[267:256]), int'(assembly[276:268]));
    if (message != "") begin
      fail($sformatf("channel %0d: %s", CHANNEL, message));
    end
    if (assembly[255:0] !== cell_data(id)) begin
      fail($sformatf("channel %0d: WRITE burst of cell %0d carries other data", CHANNEL, id));
    end

    // Cells are numbered in enqueue order. The writes of a channel enter its
    // window in that order and never pass an older request of their bank,
    // so each bank is written in that order too.
    if (in_life(id) && id < newest_write[bank]) begin
      fail($sformatf("channel %0d: WRITE of cell %0d to bank %0d after the WRITE of cell %0d, which was enqueued later", CHANNEL, id, bank, newest_write[bank]));
    end
    newest_write[bank] = id > newest_write[bank] ? id : newest_write[bank];

    if (cell_accept_cycle.exists(id)) begin
      write_accept_cycles[bank].push_back(cell_accept_cycle[id]);
    end
    memory[key] = assembly;
    live_cell[key] = id;
  endfunction

  // compare the captured enables with the WRITEs due and collect the beats
  function automatic void check_beats(int now, bit quiet);
    bit due;
    int beat;
    logic enable;
    due = 0;
    beat = 0;
    if (write_start.size() > 0 && write_start[0] <= now) begin
      due = 1;
      beat = now - write_start[0];
    end
    for (int lane = 0; lane < 2; lane++) begin
      enable = (seen_cycle[lane] == now) ? seen_en[lane] : 1'b0;
      if (quiet) begin
        if (enable !== 1'b0) begin
          fail($sformatf("channel %0d lane %0d: wr_en %b while rst_n is low", CHANNEL, lane, enable));
        end
      end else if (enable !== due) begin
        fail($sformatf("channel %0d lane %0d: wr_en %0b in cycle %0d, expected %0b", CHANNEL, lane, enable, now, due));
      end else if (due) begin
        assembly[72*beat + 36*lane +: 36] = seen_data[lane];
      end
    end
    if (due && beat == 3) begin
      if (!quiet) begin
        finish_write(now, write_bank[0], write_address[0], write_in_order[0]);
      end
      if (pending_write.exists((write_bank[0] << 20) | write_address[0])) begin
        pending_write[(write_bank[0] << 20) | write_address[0]]--;
        if (pending_write[(write_bank[0] << 20) | write_address[0]] == 0) begin
          pending_write.delete((write_bank[0] << 20) | write_address[0]);
        end
      end
      void'(write_start.pop_front());
      void'(write_bank.pop_front());
      void'(write_address.pop_front());
      void'(write_in_order.pop_front());
    end
  endfunction

  function automatic void check_bank(int now, string name, int bank, bit is_write);
    int gap;
    gap = now - last_bank_command[CHANNEL][bank];
    if (gap < t_rc[CHANNEL]) begin
      fail($sformatf("channel %0d: %s of bank %0d %0d cycles after its previous command, T_RC is %0d", CHANNEL, name, bank, gap, t_rc[CHANNEL]));
      if (is_write && last_bank_write[bank]) begin
        close_write_pairs[CHANNEL]++;
      end
    end
    last_bank_command[CHANNEL][bank] = now;
    last_bank_write[bank] = is_write;
  endfunction

  function automatic logic [287:0] flip(logic [287:0] burst, int position);
    int index;
    index = burst_bit(position);
    burst[index] = !burst[index];
    return burst;
  endfunction

  function automatic logic [287:0] damage(logic [287:0] burst, int kind);
    int first;
    int second;
    case (kind)
      ERROR_SINGLE: begin
        burst = flip(burst, single_position);
        single_seen[CHANNEL][single_position] = 1;
        single_position = (single_position + 1) % 288;
      end
      ERROR_DOUBLE: begin
        first = damage_random.range(1, 287);
        second = damage_random.range(1, 286);
        if (second >= first) begin
          second++;
        end
        burst = flip(flip(burst, first), second);
      end
      ERROR_PARITY_PAIR: begin
        burst = flip(flip(burst, 0), damage_random.range(1, 287));
      end
      ERROR_SYNDROME_RANGE: begin
        // three check bits whose positions add up past 287
        first = 32 << damage_random.below(3);
        second = 1 << damage_random.below(5);
        burst = flip(flip(flip(burst, 256), first), second);
      end
      ERROR_UNWRITTEN: begin
        burst = encode_burst({1'b0, burst[276:0]});
      end
      default: begin
      end
    endcase
    return burst;
  endfunction

  // the burst of a READ is looked up just before its first beat leaves, so
  // that a WRITE issued shortly before it has its data in
  function automatic void take_read(int command_cycle, int key, bit quiet, bit in_order);
    int id;
    int kind;
    bit lose_beat;
    bit skip_first;
    bit follows;
    logic [287:0] burst;
    logic [143:0] lane_bits;
    burst = '0;
    lose_beat = 0;
    skip_first = 0;
    follows = 0;
    if (memory.exists(key)) begin
      burst = memory[key];
    end
    if (!quiet) begin
      if (in_order && pending_write.exists(key)) begin
        fail($sformatf("channel %0d: READ of bank %0d address %05h needs its data before the WRITE data arrived", CHANNEL, key >> 20, key % (1 << 20)));
      end else if (live_cell.exists(key)) begin
        live_cell.delete(key);

        // every READ serves a dequeue accepted before it
        id = int'(burst[31:0]);
        if (in_life(id) && !(cell_dequeue_cycle.exists(id) && cell_dequeue_cycle[id] < command_cycle)) begin
          fail($sformatf("channel %0d: READ of cell %0d in cycle %0d, before its dequeue was accepted", CHANNEL, id, command_cycle));
        end
      end else if (in_order) begin
        fail($sformatf("channel %0d: READ of bank %0d address %05h in cycle %0d finds no cell written there", CHANNEL, key >> 20, key % (1 << 20), command_cycle));
      end
      id = int'(burst[31:0]);
      kind = in_life(id) ? planned_error(id) : ERROR_NONE;
      burst = damage(burst, kind);
      note_read(id, kind, command_cycle);

      // a lane that loses a beat leaves its channel misaligned until reset
      if (lane_fault[CHANNEL]) begin
        lane_fault[CHANNEL] = 0;
        lane_suspect[CHANNEL] = 1;
        lose_beat = 1;
      end
      if (lane_suspect[CHANNEL] && in_life(id)) begin
        cell_lane_suspect[id] = 1;
      end

      // Lane 0 loses beat 0 of a burst that follows the one before it with
      // no gap. That burst and every later one of the channel must come out
      // uncorrectable, so their cells count as failed reads.
      follows = command_cycle - previous_read == 4;
      if (lane_first_fault[CHANNEL] && previous_read >= lane_first_armed[CHANNEL] && command_cycle - previous_read == 4) begin
        lane_first_fault[CHANNEL] = 0;
        lane_broken[CHANNEL] = 1;
        lane_suspect[CHANNEL] = 1;
        skip_first = 1;
      end
      if (lane_broken[CHANNEL]) begin
        broken_read_gaps[CHANNEL].push_back(command_cycle - previous_read);
        if (in_life(id)) begin
          cell_failed[id] = 1;
        end
      end
      previous_read = command_cycle;
    end
    for (int lane = 0; lane < 2; lane++) begin
      for (int beat = 0; beat < 4; beat++) begin
        lane_bits[36*beat +: 36] = burst[72*beat + 36*lane +: 36];
      end
      lane_due[lane].push_back($realtime + core_period);
      lane_burst[lane].push_back(lane_bits);
      lane_length[lane].push_back(lane == 1 && lose_beat ? 3 : 4);
      lane_skip[lane].push_back(lane == 0 && skip_first);
      lane_follow[lane].push_back(follows);
    end
  endfunction

  // A READ must follow the WRITE of the cell it returns, with no READ of
  // that cell between, and a WRITE must not come while the cell written
  // before it at the address has had no READ.
  function automatic bit read_in_slot_order(int now);
    int key;
    key = (int'(ca_bank) << 20) | int'(ca_addr);
    if (unread_write.exists(key)) begin
      unread_write.delete(key);
      last_read_command[key] = now;
      return 1;
    end
    if (last_read_command.exists(key)) begin
      fail($sformatf("channel %0d: READ of bank %0d address %05h with no WRITE since its READ in cycle %0d", CHANNEL, ca_bank, ca_addr, last_read_command[key]));
    end else begin
      fail($sformatf("channel %0d: READ of bank %0d address %05h, not written since reset", CHANNEL, ca_bank, ca_addr));
    end
    last_read_command[key] = now;
    return 0;
  endfunction

  function automatic bit write_in_slot_order(int now);
    int key;
    bit in_order;
    key = (int'(ca_bank) << 20) | int'(ca_addr);
    in_order = !unread_write.exists(key);
    if (!in_order) begin
      fail($sformatf("channel %0d: WRITE of bank %0d address %05h while the cell of its WRITE in cycle %0d has had no READ", CHANNEL, ca_bank, ca_addr, unread_write[key]));
    end
    unread_write[key] = now;
    return in_order;
  endfunction

  always @(posedge clk_core) begin : command_edge
    int now;
    bit quiet;
    bit in_order;
    int bound;
    int start;
    now = cycle;
    if (!rst_n) begin
      low_edges++;
      if (low_edges == 1) begin
        forget_after_reset();
      end
      reset_seen = 1;
    end else if (low_edges > 0) begin
      low_edges = 0;
      powered_up = 1;
      restart_refresh(now);
    end
    quiet = !rst_n;

    // The memory carries out a READ sampled while the reset is still on its
    // way to the partition, so its burst reaches the lanes during the reset.
    if (quiet && powered_up && low_edges <= RESET_GRACE && ca_cmd === CMD_READ) begin
      phy_reads[CHANNEL]++;
      read_lookup_cycle.push_back(now + read_latency[CHANNEL] - 3);
      read_command_cycle.push_back(now);
      read_key.push_back((int'(ca_bank) << 20) | int'(ca_addr));
      read_quiet.push_back(1);
      read_in_order.push_back(1);
    end

    // nothing is judged while the reset may still be on its way
    if (reset_seen && (!quiet || low_edges > (powered_up ? RESET_GRACE : POWER_UP_EDGES))) begin
      check_beats(now, quiet);
      while (read_lookup_cycle.size() > 0 && read_lookup_cycle[0] <= now) begin
        take_read(read_command_cycle[0], read_key[0], read_quiet[0], read_in_order[0]);
        void'(read_lookup_cycle.pop_front());
        void'(read_command_cycle.pop_front());
        void'(read_key.pop_front());
        void'(read_quiet.pop_front());
        void'(read_in_order.pop_front());
      end

      if (quiet && ca_cmd !== CMD_NOP) begin
        fail($sformatf("channel %0d: command %0d while rst_n is low", CHANNEL, ca_cmd));
      end
      if ($isunknown({ca_cmd, ca_bank, ca_addr})) begin
        fail($sformatf("channel %0d: unknown value on the command bus: %b %b %h", CHANNEL, ca_cmd, ca_bank, ca_addr));
      end
      if (!quiet && !core_ready && (ca_cmd == CMD_READ || ca_cmd == CMD_WRITE)) begin
        fail($sformatf("channel %0d: command %0d during initialization", CHANNEL, ca_cmd));
      end

      case (ca_cmd)
        CMD_NOP: begin
          if (ca_addr != '0 && !quiet) begin
            fail($sformatf("channel %0d: NOP with address %05h", CHANNEL, ca_addr));
          end
        end
        CMD_READ: begin
          check_bank(now, "READ", ca_bank, 0);
          if (now - last_read < 4) begin
            fail($sformatf("channel %0d: READ %0d cycles after the previous READ", CHANNEL, now - last_read));
          end
          if (now - last_write < t_ta[CHANNEL]) begin
            fail($sformatf("channel %0d: READ %0d cycles after a WRITE, T_TA is %0d", CHANNEL, now - last_write, t_ta[CHANNEL]));
          end
          last_read = now;
          phy_reads[CHANNEL]++;
          in_order = quiet || read_in_slot_order(now);
          read_lookup_cycle.push_back(now + read_latency[CHANNEL] - 3);
          read_command_cycle.push_back(now);
          read_key.push_back((int'(ca_bank) << 20) | int'(ca_addr));
          read_quiet.push_back(quiet);
          read_in_order.push_back(in_order);
        end
        CMD_WRITE: begin
          check_bank(now, "WRITE", ca_bank, 1);
          if (now - last_write < 4) begin
            fail($sformatf("channel %0d: WRITE %0d cycles after the previous WRITE", CHANNEL, now - last_write));
          end
          if (now - last_read < t_ta[CHANNEL]) begin
            fail($sformatf("channel %0d: WRITE %0d cycles after a READ, T_TA is %0d", CHANNEL, now - last_read, t_ta[CHANNEL]));
          end
          last_write = now;
          phy_writes[CHANNEL]++;
          if (!quiet) begin
            write_start.push_back(now + t_wl[CHANNEL]);
            write_bank.push_back(ca_bank);
            write_address.push_back(ca_addr);
            write_in_order.push_back(write_in_slot_order(now));
            if (pending_write.exists((int'(ca_bank) << 20) | int'(ca_addr))) begin
              pending_write[(int'(ca_bank) << 20) | int'(ca_addr)]++;
            end else begin
              pending_write[(int'(ca_bank) << 20) | int'(ca_addr)] = 1;
            end
          end
        end
        CMD_REFRESH: begin
          check_bank(now, "REFRESH", ca_bank, 0);
          if (ca_addr != '0) begin
            fail($sformatf("channel %0d: REFRESH with address %05h", CHANNEL, ca_addr));
          end
          if (!quiet && ca_bank != 4'(refresh_next_bank)) begin
            fail($sformatf("channel %0d: REFRESH of bank %0d where bank %0d was next", CHANNEL, ca_bank, refresh_next_bank));
          end
          if (!quiet && ref_interval[CHANNEL] == 0 && now > ref_changed_cycle[CHANNEL] + ref_grace[CHANNEL] + 64) begin
            fail($sformatf("channel %0d: REFRESH while REF_INTERVAL is 0", CHANNEL));
          end
          // gaps that start before the latest REF_INTERVAL write are not measured
          if (now - last_refresh[ca_bank] > max_refresh_gap[CHANNEL] && last_refresh[ca_bank] > ref_written_cycle[CHANNEL] && !quiet) begin
            max_refresh_gap[CHANNEL] = now - last_refresh[ca_bank];
          end
          refresh_next_bank = (int'(ca_bank) + 1) % 16;
          last_refresh[ca_bank] = now;
          check_refresh_count(now, quiet);
          refresh_late[ca_bank] = 0;
          phy_refreshes[CHANNEL]++;
        end
        default: begin
          fail($sformatf("channel %0d: unknown command %b", CHANNEL, ca_cmd));
        end
      endcase

      // refresh bound, counted from the later of the bank's last REFRESH and the last REF_INTERVAL change
      if (!quiet && ref_interval[CHANNEL] > 0) begin
        for (int bank = 0; bank < 16; bank++) begin
          start = last_refresh[bank] > ref_changed_cycle[CHANNEL] ? last_refresh[bank] : ref_changed_cycle[CHANNEL];
          bound = 16 * ref_interval[CHANNEL] + 64 + (last_refresh[bank] > ref_changed_cycle[CHANNEL] ? 0 : ref_grace[CHANNEL]);
          if (!refresh_late[bank] && now - start > bound) begin
            fail($sformatf("channel %0d: bank %0d has had no REFRESH for %0d cycles, REF_INTERVAL is %0d", CHANNEL, bank, now - start, ref_interval[CHANNEL]));
            refresh_late[bank] = 1;
          end
        end
      end
    end
  end

  // REF_INTERVAL is the number of cycles between REFRESH commands, so a
  // channel never issues more than one for each interval passed, with a few
  // held over from before the last change
  function automatic void check_refresh_count(int now, bit quiet);
    int allowed;
    if (refresh_reference_change != ref_changed_cycle[CHANNEL]) begin
      refresh_reference_change = ref_changed_cycle[CHANNEL];
      refresh_reference = now;
      refresh_count = 0;
    end
    refresh_count++;
    if (!quiet && ref_interval[CHANNEL] > 0) begin
      allowed = (now - refresh_reference) / ref_interval[CHANNEL] + 4;
      if (refresh_count > allowed) begin
        fail($sformatf("channel %0d: %0d REFRESH commands in %0d cycles, REF_INTERVAL is %0d", CHANNEL, refresh_count, now - refresh_reference, ref_interval[CHANNEL]));
        refresh_count = 0;
        refresh_reference = now;
      end
    end
  endfunction

  // same-bank pairs of accepted enqueues closer than T_RC, from the banks their WRITEs used
  function automatic int count_close_requests();
    int count;
    count = 0;
    for (int bank = 0; bank < 16; bank++) begin
      write_accept_cycles[bank].sort();
      for (int index = 1; index < write_accept_cycles[bank].size(); index++) begin
        if (write_accept_cycles[bank][index] - write_accept_cycles[bank][index - 1] < t_rc[CHANNEL]) begin
          count++;
        end
      end
    end
    return count;
  endfunction

  always @(posedge report_request) begin
    close_write_requests[CHANNEL] = count_close_requests();
  end

  // Lane edges are the ideal drifting edges moved to the nearest point of a
  // grid of 1/16 of the clk_core period, offset so that no point meets a
  // clk_core edge. The sixteen lanes then share simulator time steps; the
  // rounding adds at most 35 ps at 900 MHz to each edge, and the mean
  // period and its drift stay as drawn.
  function automatic longint grid_point(real ideal_ps);
    longint period_ps;
    longint index;
    period_ps = longint'(core_period * 1000.0);
    index = longint'((ideal_ps * 16.0 - real'(period_ps / 2)) / real'(period_ps));
    return (index * period_ps + period_ps / 2) / 16;
  endfunction

  // the simulator drops the fraction of $realtime inside an integer cast,
  // so the time goes through a real first
  task automatic wait_until(longint time_ps);
    real now;
    longint now_ps;
    now = $realtime;
    now_ps = longint'(now * 1000.0);
    if (time_ps > now_ps) begin
      #(real'(time_ps - now_ps) / 1000.0);
    end
  endtask

  // read lane with its own drifting clock; data and valid change at the
  // falling edge, half a period after the rise and so inside the 150 to
  // 600 ps window, because without delays only the order of events counts
  task automatic run_lane(int lane);
    random_source lane_random;
    real offset;
    real period;
    real high;
    real ideal_ps;
    bit next_valid;
    logic [35:0] next_data;
    logic [63:0] noise;
    lane_random = new(run_seed * 131 + CHANNEL * 2 + lane);
    offset = (lane_random.fraction() - 0.5) * 0.016;
    ideal_ps = $realtime;
    ideal_ps = ideal_ps * 1000.0 + lane_random.fraction() * core_period * 1000.0;
    forever begin
      // The DRAM sends a burst at the rate of clk_core, so the drift acts
      // between bursts only and bursts of READs four cycles apart meet.
      period = core_period * (lane_beat[lane] >= 0 || lane_ended[lane] ? 1.0 : 1.0 + offset);
      high = period / 2.0;
      wait_until(grid_point(ideal_ps));
      rqk_q[lane] = 1'b1;

      // The burst of a READ four cycles after the one before starts right
      // behind it, even where rounding puts this rise just ahead of its time.
      if (lane_beat[lane] < 0 && lane_due[lane].size() > 0
          && (lane_due[lane][0] <= $realtime + high || (lane_follow[lane][0] && lane_ended[lane]))) begin
        if (lane_follow[lane][0] && !lane_ended[lane] && !(lane_suspect[CHANNEL] && !lane_broken[CHANNEL])) begin
          lane_gaps[CHANNEL]++;
        end
        lane_current[lane] = lane_burst[lane].pop_front();
        lane_limit[lane] = lane_length[lane].pop_front();
        lane_skip_current[lane] = lane_skip[lane].pop_front();
        void'(lane_follow[lane].pop_front());
        void'(lane_due[lane].pop_front());
        lane_beat[lane] = 0;
      end
      lane_ended[lane] = 0;
      if (lane_beat[lane] >= 0) begin
        next_valid = !(lane_beat[lane] == 0 && lane_skip_current[lane]);
        next_data = lane_current[lane][36*lane_beat[lane] +: 36];
        lane_beat[lane]++;
        if (lane_beat[lane] == lane_limit[lane]) begin
          lane_beat[lane] = -1;
          lane_ended[lane] = lane_limit[lane] == 4;
        end
      end else begin
        noise = lane_random.next();
        next_valid = 1'b0;
        next_data = noise[35:0];
      end
      wait_until(grid_point(ideal_ps + high * 1000.0));
      rqk_q[lane] = 1'b0;
      rd_valid_q[lane] = next_valid;
      rd_data_q[lane] = next_data;
      ideal_ps = ideal_ps + period * 1000.0;

      // slow wander of the period
      if (lane_random.below(32) == 0) begin
        offset = offset + (lane_random.percent(50) ? 0.0005 : -0.0005);
        offset = offset > 0.009 ? 0.009 : (offset < -0.009 ? -0.009 : offset);
      end
    end
  endtask

  initial begin
    wait (configured);
    run_lane(0);
  end

  initial begin
    wait (configured);
    run_lane(1);
  end

endmodule
