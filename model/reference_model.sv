package reference_model_pkg;

  localparam int NUM_QUEUES = 512;
  localparam int CAPACITY = 3584;
  localparam int NO_CELL = -1;

  // damage that the PHY model applies to a cell's burst when it is read
  typedef enum int {
    ERROR_NONE,
    ERROR_SINGLE,
    ERROR_DOUBLE,
    ERROR_PARITY_PAIR,
    ERROR_SYNDROME_RANGE,
    ERROR_UNWRITTEN
  } error_kind_t;

  function automatic logic [31:0] mix32(logic [31:0] value);
    logic [31:0] x;
    x = value;
    x = x ^ (x >> 16);
    x = x * 32'h7feb352d;
    x = x ^ (x >> 15);
    x = x * 32'h846ca68b;
    x = x ^ (x >> 16);
    return x;
  endfunction

  // word 0 carries the cell number, so a burst names its own cell
  function automatic logic [255:0] cell_data(int id);
    logic [255:0] data;
    data[31:0] = id;
    for (int word = 1; word < 8; word++) begin
      data[32*word +: 32] = mix32(32'(id) * 8 + 32'(word));
    end
    return data;
  endfunction

  // queue contents in port acceptance order
  int queue_cells [NUM_QUEUES][$];
  int last_enqueued [NUM_QUEUES];

  // outputs due, in dequeue acceptance order
  int due_queue [$];
  int due_cell [$];

  // per cell, over the whole run
  int cell_queue [int];
  int cell_plan [int];
  int cell_previous [int];
  int cell_following [int];
  int cell_accept_cycle [int];
  int cell_location [int];
  int cell_next [int];
  int cell_read_cycle [int];
  int cell_dequeue_cycle [int];
  bit cell_failed [int];
  bit cell_lane_suspect [int];

  // tails learnt from the next pointer of each queue's latest burst
  int tail_pointer [NUM_QUEUES];
  bit tail_known [NUM_QUEUES];

  // error outcome still open for a queue
  bit doubt [NUM_QUEUES];
  int pending_failures [NUM_QUEUES];

  int next_id = 1;
  int life_first_id;
  int held;
  int stored;
  int unwritten;
  int lost;

  int enqueued;
  int dequeued;
  int delivered;
  int empties;
  int failures;
  int truncations;
  int quiet_doubts;
  int corrected_reads;
  int uncorrectable_reads;
  int truncated_queues [$];
  int quiet_queues [$];

  // a core reset loses every cell, dequeue and output in flight
  function automatic void model_reset();
    foreach (queue_cells[q]) begin
      queue_cells[q].delete();
      last_enqueued[q] = NO_CELL;
      tail_known[q] = 0;
      doubt[q] = 0;
      pending_failures[q] = 0;
    end
    due_queue.delete();
    due_cell.delete();
    life_first_id = next_id;
    held = 0;
    stored = 0;
    unwritten = 0;
    lost = 0;
    enqueued = 0;
    dequeued = 0;
    delivered = 0;
    empties = 0;
    failures = 0;
    truncations = 0;
    quiet_doubts = 0;
    corrected_reads = 0;
    uncorrectable_reads = 0;
    truncated_queues.delete();
    quiet_queues.delete();
  endfunction

  function automatic int model_new_cell(int queue);
    int id;
    id = next_id;
    next_id++;
    cell_queue[id] = queue;
    return id;
  endfunction

  function automatic void plan_error(int id, int kind);
    cell_plan[id] = kind;
  endfunction

  function automatic int planned_error(int id);
    if (cell_plan.exists(id)) begin
      return cell_plan[id];
    end
    return ERROR_NONE;
  endfunction

  function automatic bit planned_failure(int id);
    return planned_error(id) >= ERROR_DOUBLE;
  endfunction

  function automatic bit in_life(int id);
    return id >= life_first_id && cell_queue.exists(id);
  endfunction

  function automatic int outstanding();
    return due_queue.size();
  endfunction

  function automatic int queue_length(int queue);
    return queue_cells[queue].size();
  endfunction

  function automatic int head_cell(int queue);
    if (queue_cells[queue].size() == 0) begin
      return NO_CELL;
    end
    return queue_cells[queue][0];
  endfunction

  // one cycle's accepted pair takes effect dequeue first
  function automatic string model_accept(int cycle, bit dequeue, int dequeue_queue, bit enqueue, int enqueue_queue, int enqueue_cell);
    string message;
    message = "";
    if (dequeue) begin
      int cell_id;
      cell_id = NO_CELL;
      if (queue_cells[dequeue_queue].size() > 0) begin
        cell_id = queue_cells[dequeue_queue].pop_front();
        cell_dequeue_cycle[cell_id] = cycle;
        stored--;
        if (planned_failure(cell_id)) begin
          pending_failures[dequeue_queue]++;
        end
      end
      due_queue.push_back(dequeue_queue);
      due_cell.push_back(cell_id);
      dequeued++;
    end
    if (enqueue) begin
      if (held >= CAPACITY) begin
        message = $sformatf("enqueue to queue %0d accepted while %0d cells are held", enqueue_queue, held);
      end
      if (doubt[enqueue_queue] || pending_failures[enqueue_queue] > 0) begin
        message = $sformatf("bench stimulus: enqueue to queue %0d while its error outcome is open", enqueue_queue);
      end
      cell_previous[enqueue_cell] = last_enqueued[enqueue_queue];
      if (last_enqueued[enqueue_queue] != NO_CELL) begin
        cell_following[last_enqueued[enqueue_queue]] = enqueue_cell;
      end
      cell_accept_cycle[enqueue_cell] = cycle;
      last_enqueued[enqueue_queue] = enqueue_cell;
      tail_known[enqueue_queue] = 0;
      queue_cells[enqueue_queue].push_back(enqueue_cell);
      held++;
      stored++;
      unwritten++;
      enqueued++;
    end
    return message;
  endfunction

  // a WRITE burst left for the cell at pointer {channel, bank, slot}
  function automatic string note_write(int id, int pointer, int next, int queue);
    string message;
    int previous;
    message = "";
    if (!in_life(id)) begin
      return $sformatf("WRITE of cell %0d, which was not enqueued since reset", id);
    end
    if (cell_location.exists(id)) begin
      return $sformatf("cell %0d written twice (pointers %03h and %03h)", id, cell_location[id], pointer);
    end
    if (queue != cell_queue[id]) begin
      message = $sformatf("cell %0d written with queue %0d, enqueued to %0d", id, queue, cell_queue[id]);
    end
    cell_location[id] = pointer;
    cell_next[id] = next;
    unwritten--;
    previous = cell_previous.exists(id) ? cell_previous[id] : NO_CELL;
    if (previous != NO_CELL && cell_next.exists(previous) && cell_next[previous] != pointer) begin
      message = $sformatf("cell %0d of queue %0d written at %03h, its predecessor %0d points to %03h", id, queue, pointer, previous, cell_next[previous]);
    end
    if (cell_following.exists(id) && cell_location.exists(cell_following[id]) && cell_location[cell_following[id]] != next) begin
      message = $sformatf("cell %0d points to %03h, its successor %0d was written at %03h", id, next, cell_following[id], cell_location[cell_following[id]]);
    end
    if (last_enqueued[cell_queue[id]] == id) begin
      tail_pointer[cell_queue[id]] = next;
      tail_known[cell_queue[id]] = 1;
    end
    return message;
  endfunction

  // a READ command returned the cell's burst, damaged as planned
  function automatic void note_read(int id, int kind, int cycle);
    if (!in_life(id)) begin
      return;
    end
    cell_read_cycle[id] = cycle;
    held--;
    if (kind == ERROR_SINGLE) begin
      corrected_reads++;
    end else if (kind != ERROR_NONE) begin
      uncorrectable_reads++;
      cell_failed[id] = 1;
    end
  endfunction

  // cells behind a failed one are lost and the queue's parked dequeues see it empty
  function automatic void model_truncate(int queue, int cell_id);
    lost++;
    if (planned_failure(cell_id)) begin
      pending_failures[queue]--;
    end
    for (int index = 0; index < due_queue.size(); index++) begin
      if (due_queue[index] == queue && due_cell[index] != NO_CELL) begin
        if (planned_failure(due_cell[index])) begin
          pending_failures[queue]--;
        end
        lost++;
        due_cell[index] = NO_CELL;
      end
    end
    lost += queue_cells[queue].size();
    stored -= queue_cells[queue].size();
    queue_cells[queue].delete();
    doubt[queue] = 0;
    truncations++;
    empties++;
    truncated_queues.push_back(queue);
  endfunction

  // unknown bits on the output fail every comparison below
  function automatic string model_check_output(logic [8:0] seen_queue, logic [255:0] data, logic empty, logic error);
    int queue;
    int due_q;
    int cell_id;
    if (due_queue.size() == 0) begin
      return $sformatf("cell output for queue %0d with no dequeue outstanding", seen_queue);
    end
    due_q = due_queue.pop_front();
    cell_id = due_cell.pop_front();
    if (seen_queue !== 9'(due_q)) begin
      return $sformatf("cell output for queue %0d where the output of queue %0d was due", seen_queue, due_q);
    end
    queue = due_q;

    // empty where a cell was due can only follow a failed cell of the queue
    if (cell_id != NO_CELL && doubt[queue] && empty === 1'b1 && error === 1'b0 && data === '0) begin
      model_truncate(queue, cell_id);
      return "";
    end

    if (cell_id == NO_CELL) begin
      if (empty !== 1'b1 || error !== 1'b0 || data !== '0) begin
        return $sformatf("queue %0d: empty output due, seen empty %0b error %0b data word0 %08h", queue, empty, error, data[31:0]);
      end
      if (doubt[queue]) begin
        doubt[queue] = 0;
        quiet_doubts++;
        quiet_queues.push_back(queue);
      end
      empties++;
      return "";
    end

    // a burst from misaligned lanes is either flagged or still correct
    if (cell_lane_suspect.exists(cell_id) && !cell_failed.exists(cell_id)) begin
      if (error === 1'b1 && empty === 1'b0) begin
        doubt[queue] = 1;
        failures++;
        return "";
      end
      if (empty !== 1'b0 || error !== 1'b0 || data !== cell_data(cell_id)) begin
        return $sformatf("queue %0d: cell %0d from misaligned lanes, seen empty %0b error %0b word0 %08h", queue, cell_id, empty, error, data[31:0]);
      end
      doubt[queue] = 0;
      delivered++;
      return "";
    end

    if (planned_failure(cell_id)) begin
      pending_failures[queue]--;
    end
    if (cell_failed.exists(cell_id)) begin
      if (error !== 1'b1 || empty !== 1'b0) begin
        return $sformatf("queue %0d: cell %0d had an uncorrectable burst, seen empty %0b error %0b", queue, cell_id, empty, error);
      end
      doubt[queue] = 1;
      failures++;
      return "";
    end
    if (planned_failure(cell_id)) begin
      return $sformatf("queue %0d: cell %0d delivered, but no READ returned its burst", queue, cell_id);
    end
    if (empty !== 1'b0 || error !== 1'b0) begin
      return $sformatf("queue %0d: cell %0d due, seen empty %0b error %0b", queue, cell_id, empty, error);
    end
    if (data !== cell_data(cell_id)) begin
      return $sformatf("queue %0d: cell %0d due, data word0 %08h (cell %0d) differs", queue, cell_id, data[31:0], data[31:0]);
    end
    doubt[queue] = 0;
    delivered++;
    return "";
  endfunction


endpackage
