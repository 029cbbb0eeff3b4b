module tm_agent (
  input  logic         clk,
  input  logic         rst_n,
  output logic         enq_valid,
  input  logic         enq_ready,
  output logic [8:0]   enq_queue,
  output logic [255:0] enq_data,
  output logic         deq_valid,
  input  logic         deq_ready,
  output logic [8:0]   deq_queue,
  input  logic         cell_valid,
  output logic         cell_ready,
  input  logic [8:0]   cell_queue,
  input  logic [255:0] cell_data,
  input  logic         cell_empty,
  input  logic         cell_error
);

  import bench_pkg::*;
  import reference_model_pkg::*;

  // The oldest due cell may wait for an older enqueue of its queue to find
  // write-buffer room, for its READ behind 25 requests and the refreshes of
  // its bank, and for the burst, the pointer return behind the other 255
  // tags and the release. A parked dequeue resumes before the output of the
  // head it waited for, so a link miss adds no second READ. The sum comes to
  // 1936 cycles at the bench's extremes and is capped at 2000.
  localparam int OUTPUT_WAIT_CAP = 2000;
  localparam int ENQUEUE_REQUESTS = 19;
  localparam int READ_REQUESTS = 26;
  localparam int BURST_RESPONSE_CYCLES = 12;
  localparam int POINTER_RETURN_CYCLES = 258;
  localparam int PIPELINE_CYCLES = 15;

  // traffic settings, changed by the tests between clock edges
  int enq_percent = 0;
  int deq_percent = 0;
  int cell_ready_percent = 100;
  int fill_high = 1 << 30;
  int fill_low = -1;
  int queue_base = 0;
  int queue_count = 512;
  int queue_stride = 1;
  bit deq_stored_only = 0;
  int deq_run_percent = 0;
  int deq_run_length = 4;
  int deq_channels = 0;
  int deq_channel_percent = 0;
  int enq_channel = -1;
  int enq_channel_percent = 0;
  bit follow = 0;
  bit enq_empty_only = 0;
  int error_percent = 0;
  bit error_single_only = 0;

  // directed steps, each presented after the previous one was accepted;
  // a pair step holds the enqueue queue above bit 9 and the dequeue queue below
  int step_kind [$];
  int step_queue [$];

  // queues offered back to back on one port, whatever the other port does
  int enq_list [$];
  int deq_list [$];

  // transfers presented
  bit enq_pending;
  int enq_pending_queue;
  int enq_pending_cell;
  bit deq_pending;
  int deq_pending_queue;
  bit step_active;
  int idle_left;
  int run_queue;
  int run_left;

  // reset and initialization
  int low_edges;
  bit powered_up;
  int rise_cycle;
  bit init_late;
  int init_cycles;
  int init_cycles_max;

  // cell output held under backpressure
  bit cell_stalled;
  logic [8:0] stalled_queue;
  logic [255:0] stalled_data;
  logic stalled_empty;
  logic stalled_error;
  int quiet_output_cycles;
  int longest_output_wait;

  // output wait bound, the largest since the count last started
  typedef struct {
    int channel;
    int t_rc;
    int t_ta;
    int t_wl;
    int ref_interval;
    int read_latency;
  } bound_settings;

  int wait_bound;
  bound_settings wait_settings;
  int smallest_bound;
  int largest_bound;
  bound_settings largest_settings;
  int longest_wait_bound;

  // statistics
  int enq_count;
  int deq_count;
  int cell_count;
  int empty_count;
  int error_output_count;
  int same_cycle_pairs;
  int next_cycle_pairs;
  int enq_to_empty_cycle [512];
  int last_deq_cycle;
  bit enq_first_open;
  bit deq_first_open;
  bit enq_first_taken;
  bit deq_first_taken;

  random_source random;

  initial begin
    enq_valid = 1'b0;
    enq_queue = '0;
    enq_data = '0;
    deq_valid = 1'b0;
    deq_queue = '0;
    cell_ready = 1'b0;
    enq_pending = 0;
    deq_pending = 0;
    step_active = 0;
    idle_left = 0;
    run_left = 0;
    low_edges = 0;
    powered_up = 0;
    rise_cycle = 0;
    init_late = 0;
    init_cycles = 0;
    init_cycles_max = 0;
    cell_stalled = 0;
    quiet_output_cycles = 0;
    longest_output_wait = 0;
    wait_bound = OUTPUT_WAIT_CAP;
    smallest_bound = OUTPUT_WAIT_CAP;
    largest_bound = 0;
    longest_wait_bound = 0;
    enq_count = 0;
    deq_count = 0;
    cell_count = 0;
    empty_count = 0;
    error_output_count = 0;
    same_cycle_pairs = 0;
    next_cycle_pairs = 0;
    last_deq_cycle = 0;
    enq_first_open = 0;
    deq_first_open = 0;
    enq_first_taken = 0;
    deq_first_taken = 0;
    enq_pending_queue = 0;
    enq_pending_cell = 0;
    deq_pending_queue = 0;
    run_queue = 0;
    for (int queue = 0; queue < 512; queue++) begin
      enq_to_empty_cycle[queue] = -10;
    end
    wait (configured);
    random = new(run_seed * 7919 + 1);
  end

  function automatic void add_step(int kind, int queue);
    step_kind.push_back(kind);
    step_queue.push_back(queue);
  endfunction

  // a dequeue presented at once, even while an enqueue waits
  function automatic void force_dequeue(int queue);
    if (!deq_pending) begin
      present_dequeue(queue);
    end
  endfunction

  // ready raised between edges, for a transfer offered at the next one
  function automatic void raise_cell_ready();
    cell_ready = 1'b1;
    cell_ready_percent = 100;
  endfunction

  function automatic bit steps_done();
    return step_kind.size() == 0 && !step_active && enq_list.size() == 0 && deq_list.size() == 0;
  endfunction

  function automatic bit idle();
    return steps_done() && !enq_pending && !deq_pending && outstanding() == 0;
  endfunction

  function automatic int queue_from_set(int index);
    return (queue_base + index * queue_stride) % 512;
  endfunction

  function automatic bit tail_in_channel(int queue, int channel);
    return tail_known[queue] && (tail_pointer[queue] >> 9) == channel;
  endfunction

  function automatic bit head_in_channels(int queue, int channels);
    int cell_id;
    cell_id = head_cell(queue);
    return cell_id != NO_CELL && cell_location.exists(cell_id) && channels[cell_location[cell_id] >> 9];
  endfunction

  function automatic int pick_enqueue_queue();
    int start;
    int queue;
    if (enq_channel >= 0 && random.percent(enq_channel_percent)) begin
      start = random.below(queue_count);
      for (int step = 0; step < queue_count; step++) begin
        queue = queue_from_set((start + step) % queue_count);
        if (tail_in_channel(queue, enq_channel) && !doubt[queue] && pending_failures[queue] == 0
            && (!enq_empty_only || queue_length(queue) == 0)) begin
          return queue;
        end
      end
    end
    start = random.below(queue_count);
    for (int step = 0; step < queue_count; step++) begin
      queue = queue_from_set((start + step) % queue_count);
      if (!doubt[queue] && pending_failures[queue] == 0 && (!enq_empty_only || queue_length(queue) == 0)) begin
        return queue;
      end
    end
    return -1;
  endfunction

  function automatic int pick_dequeue_queue();
    int start;
    int queue;
    bit channel_bias;
    channel_bias = deq_channels != 0 && random.percent(deq_channel_percent);
    if (!deq_stored_only && !channel_bias) begin
      return queue_from_set(random.below(queue_count));
    end
    start = random.below(queue_count);
    for (int step = 0; step < queue_count; step++) begin
      queue = queue_from_set((start + step) % queue_count);
      if (queue_length(queue) > 0 && (!channel_bias || head_in_channels(queue, deq_channels))) begin
        return queue;
      end
    end
    if (channel_bias) begin
      for (int step = 0; step < queue_count; step++) begin
        queue = queue_from_set((start + step) % queue_count);
        if (queue_length(queue) > 0) begin
          return queue;
        end
      end
    end
    return -1;
  endfunction

  function automatic int new_cell(int queue);
    int id;
    int roll;
    id = model_new_cell(queue);
    if (error_percent > 0 && random.percent(error_percent)) begin
      roll = error_single_only ? 0 : random.below(100);
      if (roll < 45) begin
        plan_error(id, ERROR_SINGLE);
      end else if (roll < 65) begin
        plan_error(id, ERROR_DOUBLE);
      end else if (roll < 75) begin
        plan_error(id, ERROR_PARITY_PAIR);
      end else if (roll < 85) begin
        plan_error(id, ERROR_SYNDROME_RANGE);
      end else begin
        plan_error(id, ERROR_UNWRITTEN);
      end
    end
    return id;
  endfunction

  function automatic void present_enqueue(int queue);
    enq_pending = 1;
    enq_pending_queue = queue;
    enq_pending_cell = new_cell(queue);
  endfunction

  function automatic void present_dequeue(int queue);
    deq_pending = 1;
    deq_pending_queue = queue;
  endfunction

  // REFRESH commands of one bank that can fall within a wait of the given length
  function automatic int bank_refreshes(int cycles, int interval);
    if (interval == 0) begin
      return 0;
    end
    return (cycles + 16 * interval - 1) / (16 * interval) + 1;
  endfunction

  // An interval the bench does not know, as after the field mask writes of
  // apb, leaves the cap in force.
  function automatic int channel_wait_bound(int channel);
    int spacing;
    int enqueue_wait;
    int read_wait;
    int total;
    if (ref_interval[channel] < 0) begin
      return OUTPUT_WAIT_CAP;
    end
    spacing = t_rc[channel] > t_ta[channel] ? t_rc[channel] : t_ta[channel];
    spacing = spacing > 4 ? spacing : 4;
    enqueue_wait = ENQUEUE_REQUESTS * spacing + t_rc[channel] * bank_refreshes(ENQUEUE_REQUESTS * spacing, ref_interval[channel])
                   + t_wl[channel] + 3;
    read_wait = READ_REQUESTS * spacing + t_rc[channel] * bank_refreshes(READ_REQUESTS * spacing, ref_interval[channel]);
    total = enqueue_wait + read_wait + read_latency[channel] + BURST_RESPONSE_CYCLES + POINTER_RETURN_CYCLES + PIPELINE_CYCLES;
    return total < OUTPUT_WAIT_CAP ? total : OUTPUT_WAIT_CAP;
  endfunction

  function automatic int worst_channel();
    int worst;
    int worst_bound;
    int bound;
    worst = 0;
    worst_bound = channel_wait_bound(0);
    for (int channel = 1; channel < 8; channel++) begin
      bound = channel_wait_bound(channel);
      if (bound > worst_bound) begin
        worst = channel;
        worst_bound = bound;
      end
    end
    return worst;
  endfunction

  function automatic bound_settings channel_settings(int channel);
    return '{channel, t_rc[channel], t_ta[channel], t_wl[channel], ref_interval[channel], read_latency[channel]};
  endfunction

  function automatic string settings_text(bound_settings settings);
    return $sformatf("channel %0d at T_RC %0d, T_TA %0d, T_WL %0d, REF_INTERVAL %0d, read latency %0d", settings.channel,
                     settings.t_rc, settings.t_ta, settings.t_wl, settings.ref_interval, settings.read_latency);
  endfunction

  function automatic void report_output_wait();
    if (largest_bound == 0) begin
      fail("no output was owed with tm_cell_ready high, so the output wait check never ran");
    end else begin
      $display("output wait bound %0d to %0d cycles, the largest from %s", smallest_bound, largest_bound, settings_text(largest_settings));
      $display("longest output wait %0d cycles, under a bound of %0d", longest_output_wait, longest_wait_bound);
    end
  endfunction

  function automatic void check_init();
    if (!core_ready) begin
      if (enq_ready === 1'b1 || deq_ready === 1'b1) begin
        core_ready = 1;
        init_cycles = cycle - rise_cycle;
        if (init_cycles > init_cycles_max) begin
          init_cycles_max = init_cycles;
        end
        if (init_cycles > INIT_LIMIT) begin
          fail($sformatf("initialization took %0d cycles", init_cycles));
        end
      end else if (cycle - rise_cycle > INIT_LIMIT && !init_late) begin
        fail($sformatf("ports not ready %0d cycles after rst_n rose", INIT_LIMIT));
        init_late = 1;
      end
      if (cell_valid !== 1'b0) begin
        fail("tm_cell_valid high during initialization");
      end
    end
  endfunction

  function automatic void check_output_hold();
    if (cell_stalled) begin
      if (cell_valid !== 1'b1 || cell_queue !== stalled_queue || cell_data !== stalled_data || cell_empty !== stalled_empty || cell_error !== stalled_error) begin
        fail("cell output changed while tm_cell_ready was low");
      end
    end
    cell_stalled = cell_valid && !cell_ready;
    stalled_queue = cell_queue;
    stalled_data = cell_data;
    stalled_empty = cell_empty;
    stalled_error = cell_error;
  endfunction

  always @(posedge clk) begin : edge_work
    bit enq_fire;
    bit deq_fire;
    bit cell_fire;
    bit was_empty;
    int queue;
    int bound;
    int bound_channel;
    string message;
    enq_fire = 0;
    deq_fire = 0;
    cell_fire = 0;

    if (configured) begin
      if (!rst_n) begin
        low_edges++;
        if (low_edges == 1) begin
          model_reset();
          core_ready = 0;
          init_late = 0;
          cell_stalled = 0;
          step_kind.delete();
          step_queue.delete();
          enq_list.delete();
          deq_list.delete();
          step_active = 0;
          idle_left = 0;
          run_left = 0;
          enq_first_open = 1;
          deq_first_open = 1;
          if (enq_pending) begin
            enq_pending_cell = new_cell(enq_pending_queue);
          end
        end
        if (low_edges >= (powered_up ? 1 : POWER_UP_EDGES) && (enq_ready !== 1'b0 || deq_ready !== 1'b0 || cell_valid !== 1'b0)) begin
          fail($sformatf("rising edge %0d with rst_n low: tm_enq_ready %b tm_deq_ready %b tm_cell_valid %b", low_edges, enq_ready, deq_ready, cell_valid));
        end
      end else begin
        if (low_edges > 0) begin
          low_edges = 0;
          powered_up = 1;
          rise_cycle = cycle;
        end
        check_init();
        if (core_ready) begin
          if ($isunknown({enq_ready, deq_ready, cell_valid})) begin
            fail($sformatf("unknown value on tm_enq_ready %b, tm_deq_ready %b or tm_cell_valid %b", enq_ready, deq_ready, cell_valid));
          end
          check_output_hold();
          if (enq_first_open && enq_ready) begin
            enq_first_open = 0;
            enq_first_taken = enq_valid;
          end
          if (deq_first_open && deq_ready) begin
            deq_first_open = 0;
            deq_first_taken = deq_valid;
          end
          enq_fire = enq_valid && enq_ready;
          deq_fire = deq_valid && deq_ready;
          cell_fire = cell_valid && cell_ready;
        end
      end

      // accepted pair, dequeue first
      if (enq_fire || deq_fire) begin
        if (deq_fire && enq_fire && deq_queue == enq_queue && queue_length(deq_queue) == 0) begin
          same_cycle_pairs++;
        end
        if (deq_fire && enq_to_empty_cycle[deq_queue] == cycle - 1) begin
          next_cycle_pairs++;
        end
        if (enq_fire) begin
          was_empty = queue_length(enq_queue) == 0 && !(deq_fire && deq_queue == enq_queue);
          enq_to_empty_cycle[enq_queue] = was_empty ? cycle : -10;
          enq_count++;
        end
        if (deq_fire) begin
          deq_count++;
          last_deq_cycle = cycle;
        end
        message = model_accept(cycle, deq_fire, int'(deq_queue), enq_fire, int'(enq_queue), enq_pending_cell);
        if (message != "") begin
          fail(message);
        end
      end

      if (cell_fire) begin
        message = model_check_output(cell_queue, cell_data, cell_empty, cell_error);
        if (message != "") begin
          fail(message);
        end
        if (cell_error) begin
          error_output_count++;
        end else if (cell_empty) begin
          empty_count++;
        end else begin
          cell_count++;
        end
      end

      // Ready cycles since the last transfer while outputs are owed. A
      // channel whose lanes are a beat apart holds its last burst until its
      // next READ, so no wait is judged until the reset realigns them. The
      // bound keeps the largest settings seen since the count started.
      bound_channel = worst_channel();
      bound = channel_wait_bound(bound_channel);
      if (cell_fire || outstanding() == 0 || lane_suspect.or()) begin
        quiet_output_cycles = 0;
        wait_bound = bound;
        wait_settings = channel_settings(bound_channel);
      end else begin
        if (bound > wait_bound) begin
          wait_bound = bound;
          wait_settings = channel_settings(bound_channel);
        end
        if (cell_ready) begin
          quiet_output_cycles++;
          if (wait_bound < smallest_bound) begin
            smallest_bound = wait_bound;
          end
          if (wait_bound > largest_bound) begin
            largest_bound = wait_bound;
            largest_settings = wait_settings;
          end
          if (quiet_output_cycles > longest_output_wait) begin
            longest_output_wait = quiet_output_cycles;
            longest_wait_bound = wait_bound;
          end
          if (quiet_output_cycles == wait_bound) begin
            fail($sformatf("no cell output in %0d cycles with tm_cell_ready high, %0d dequeues outstanding, output wait bound from %s",
                           wait_bound, outstanding(), settings_text(wait_settings)));
          end
        end
      end

      // next transfers; valid never depends on ready
      if (enq_fire) begin
        enq_pending = 0;
      end
      if (deq_fire) begin
        deq_pending = 0;
      end
      if (!enq_pending && enq_list.size() > 0) begin
        present_enqueue(enq_list.pop_front());
      end
      if (!deq_pending && deq_list.size() > 0) begin
        present_dequeue(deq_list.pop_front());
      end
      if (idle_left > 0) begin
        idle_left--;
      end
      if (step_active && !enq_pending && !deq_pending && idle_left == 0) begin
        step_active = 0;
      end
      if (!step_active && step_kind.size() > 0 && !enq_pending && !deq_pending) begin
        int kind;
        kind = step_kind.pop_front();
        queue = step_queue.pop_front();
        if (kind == STEP_ENQUEUE || kind == STEP_BOTH) begin
          present_enqueue(queue);
        end
        if (kind == STEP_DEQUEUE || kind == STEP_BOTH) begin
          present_dequeue(queue);
        end
        if (kind == STEP_PAIR) begin
          present_enqueue(queue >> 9);
          present_dequeue(queue % 512);
        end
        if (kind == STEP_IDLE) begin
          idle_left = queue;
        end
        step_active = 1;
      end
      if (!step_active && step_kind.size() == 0) begin
        if (follow && enq_fire && !deq_pending) begin
          present_dequeue(int'(enq_queue));
        end
        if (!enq_pending && enq_percent > 0 && stored < fill_high && random.percent(enq_percent)) begin
          queue = pick_enqueue_queue();
          if (queue >= 0) begin
            present_enqueue(queue);
          end
        end
        if (!deq_pending && run_left > 0 && queue_length(run_queue) > 0) begin
          present_dequeue(run_queue);
          run_left--;
        end else if (!deq_pending && deq_percent > 0 && stored > fill_low && random.percent(deq_percent)) begin
          queue = pick_dequeue_queue();
          if (queue >= 0) begin
            present_dequeue(queue);
            if (deq_run_percent > 0 && random.percent(deq_run_percent)) begin
              run_queue = queue;
              run_left = deq_run_length - 1;
            end
          end
        end
      end

      enq_valid <= enq_pending;
      enq_queue <= 9'(enq_pending_queue);
      enq_data <= reference_model_pkg::cell_data(enq_pending_cell);
      deq_valid <= deq_pending;
      deq_queue <= 9'(deq_pending_queue);
      cell_ready <= random.percent(cell_ready_percent);
    end
  end

endmodule
