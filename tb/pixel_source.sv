module pixel_source
  import carabid_tb_pkg::*;
(
  input  logic        clk,
  input  longint      cycle_now,
  output logic [3:0][23:0] pix_data,
  output logic [3:0]  pix_valid,
  output logic [3:0]  pix_sol,
  output logic [3:0]  pix_sof
);

  typedef struct {
    logic [15:0] seed;
    int          first_row;
    int          row_count;
    logic [3:0]  lag_groups;
    int          lag_cycles;
    logic        held;          // starts only at release_cycle
    int          last_beats;    // beats of the last row, 0 for all
    int          row_beats;     // beats of the other rows, 0 for all
    logic [31:0] full_rows;     // cell rows that keep all their beats
    short_run_t [SHORT_RUNS-1:0] short_runs;
  } job_t;

  typedef struct packed {
    logic        sol;
    logic        sof;
    logic [11:0] row;
    logic [23:0] data;
  } beat_t;

  job_t   jobs[$];
  beat_t  queued [4][$];       // beats a lagging group has still to send
  int     stall [4];           // idle cycles left before a lagging group resumes
  int     row;
  int     beat;
  logic   running;
  logic   stop_request;
  int     lenslet_starts;      // lenslet rows that every group has begun since the last restart
  int     group_starts [4];
  int     group_row [4];       // row of the last beat each group sent
  int     current_row;
  longint release_cycle;
  longint job_first_cycle;
  longint done_first_cycle;    // first and last beat of the last finished job
  longint done_last_cycle;
  int     jobs_queued;
  int     jobs_done;
  longint beats_sent;          // beats of the stream since the last count, owed ones aside
  longint sol_cycle [4];       // last pix_sol of each group
  longint shortest_row [4];    // fewest cycles from one pix_sol to the next since the last count
  // The bench sets the skew at time 0, so it takes its start value here and not in the initial
  // block
  logic [3:0] skew_groups = '0;   // groups that send every beat skew_cycles late
  int     skew_cycles = 0;
  longint sof_cycle [4];       // last pix_sof of each group

  initial begin
    jobs.delete();
    row = 0;
    beat = 0;
    running = 1'b0;
    stop_request = 1'b0;
    current_row = 0;
    release_cycle = 0;
    job_first_cycle = 0;
    done_first_cycle = 0;
    done_last_cycle = 0;
    jobs_queued = 0;
    jobs_done = 0;
    beats_sent = 0;
    for (int k = 0; k < 4; k++) begin
      queued[k].delete();
      stall[k] = 0;
      group_starts[k] = 0;
      group_row[k] = -1;
      sol_cycle[k] = -1;
      shortest_row[k] = 0;
      sof_cycle[k] = -1;
    end
    lenslet_starts = 0;
    pix_valid = '0;
    pix_sol = '0;
    pix_sof = '0;
    pix_data = '0;
  end

  // QUEUE CONTROL

  task automatic send_rows(input logic [15:0] seed, input int first_row, input int row_count,
                           input logic [3:0] lag_groups = '0, input int lag_cycles = 0,
                           input logic held = 1'b0, input int last_beats = 0,
                           input int row_beats = 0, input logic [31:0] full_rows = '0,
                           input short_run_t [SHORT_RUNS-1:0] short_runs = '0);
    job_t job;

    job.seed = seed;
    job.first_row = first_row;
    job.row_count = row_count;
    job.lag_groups = lag_groups;
    job.lag_cycles = lag_cycles;
    job.held = held;
    job.last_beats = last_beats;
    job.row_beats = row_beats;
    job.full_rows = full_rows;
    job.short_runs = short_runs;
    jobs.push_back(job);
    jobs_queued++;
  endtask

  function automatic logic lagging();
    for (int k = 0; k < 4; k++) begin
      if (stall[k] != 0 || queued[k].size() != 0) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // A held job waits at its first beat
  function automatic logic holding();
    return !running && jobs.size() != 0 && jobs[0].held
           && (release_cycle == 0 || cycle_now < release_cycle);
  endfunction

  task automatic wait_sent();
    while (jobs.size() != 0 || running || lagging()) begin
      @(negedge clk);
    end
  endtask

  task automatic stop();
    stop_request = 1'b1;
  endtask

  task automatic clear_count();
    lenslet_starts = 0;
    beats_sent = 0;
    current_row = -1;
    for (int k = 0; k < 4; k++) begin
      group_starts[k] = 0;
      sol_cycle[k] = -1;
      shortest_row[k] = 0;
    end
  endtask

  // ROW LENGTHS

  function automatic int row_length(input job_t job, input int row_number, input int k);
    if (row_number == job.first_row + job.row_count - 1 && job.last_beats != 0) begin
      return job.last_beats;
    end
    for (int i = 0; i < SHORT_RUNS; i++) begin
      if (job.short_runs[i].rows != 0 && job.short_runs[i].groups[k]
          && row_number >= int'(job.short_runs[i].first)
          && row_number < int'(job.short_runs[i].first) + int'(job.short_runs[i].rows)) begin
        return int'(job.short_runs[i].beats);
      end
    end
    if (job.row_beats != 0 && !job.full_rows[row_number % ROWS_PER_LENSLET]) begin
      return job.row_beats;
    end
    return BEATS_PER_ROW;
  endfunction

  function automatic beat_t make_beat(input logic [15:0] seed, input int row_number,
                                      input int beat_number, input int k);
    beat_t made;

    made.sol = beat_number == 0;
    made.sof = beat_number == 0 && row_number == 0;
    made.row = 12'(row_number);
    made.data[11:0] = pixel(512 * k + 2 * beat_number, row_number, {16'd0, seed});
    made.data[23:12] = pixel(512 * k + 2 * beat_number + 1, row_number, {16'd0, seed});
    return made;
  endfunction

  // BEAT GENERATION
  // The stream runs at the pace of the group with the shortest row. A group that sends the
  // row in full owes the rest of it and falls behind by that many beats.

  always @(negedge clk) begin
    logic  valid;
    beat_t fresh [4];
    beat_t owed [4][$];
    beat_t sent;
    int    fewest;
    int    length;
    int    group_length [4];

    if (stop_request) begin
      jobs.delete();
      running = 1'b0;
      stop_request = 1'b0;
      current_row = -1;
      release_cycle = 0;
      for (int k = 0; k < 4; k++) begin
        queued[k].delete();
        stall[k] = 0;
      end
    end

    valid = 1'b0;
    if (jobs.size() != 0 && !holding()) begin
      if (!running) begin
        running = 1'b1;
        row = jobs[0].first_row;
        beat = 0;
        job_first_cycle = cycle_now + 1;
        if (jobs[0].held) begin
          release_cycle = 0;
        end
        for (int k = 0; k < 4; k++) begin
          if (jobs[0].lag_groups[k]) begin
            stall[k] = jobs[0].lag_cycles;
          end
        end
      end

      valid = 1'b1;
      beats_sent++;
      current_row = row;
      length = BEATS_PER_ROW;
      for (int k = 0; k < 4; k++) begin
        fresh[k] = make_beat(jobs[0].seed, row, beat, k);
        group_length[k] = row_length(jobs[0], row, k);
        length = group_length[k] < length ? group_length[k] : length;
      end

      beat++;
      if (beat == length) begin
        for (int k = 0; k < 4; k++) begin
          for (int b = length; b < group_length[k]; b++) begin
            owed[k].push_back(make_beat(jobs[0].seed, row, b, k));
          end
        end
        beat = 0;
        row++;
        if (row == jobs[0].first_row + jobs[0].row_count) begin
          void'(jobs.pop_front());
          running = 1'b0;
          done_first_cycle = job_first_cycle;
          done_last_cycle = cycle_now + 1;
          jobs_done++;
        end
      end
    end

    // A skewed group that is in step again falls back by skew_cycles before its next beat
    if (valid) begin
      for (int k = 0; k < 4; k++) begin
        if (skew_groups[k] && stall[k] == 0 && queued[k].size() == 0) begin
          stall[k] = skew_cycles;
        end
      end
    end

    // Each group takes the fresh beat, or the oldest one it still owes
    for (int k = 0; k < 4; k++) begin
      pix_valid[k] = 1'b0;
      if (stall[k] != 0 || queued[k].size() != 0) begin
        if (valid) begin
          queued[k].push_back(fresh[k]);
        end
        if (stall[k] != 0) begin
          stall[k]--;
        end else begin
          sent = queued[k].pop_front();
          pix_valid[k] = 1'b1;
        end
      end else if (valid) begin
        sent = fresh[k];
        pix_valid[k] = 1'b1;
      end

      while (owed[k].size() != 0) begin
        queued[k].push_back(owed[k].pop_front());
      end

      pix_sol[k] = pix_valid[k] && sent.sol;
      pix_sof[k] = pix_valid[k] && sent.sof;
      pix_data[k] = pix_valid[k] ? sent.data : pix_data[k];
      if (pix_valid[k] && sent.sol) begin
        if (sol_cycle[k] >= 0
            && (shortest_row[k] == 0 || cycle_now - sol_cycle[k] < shortest_row[k])) begin
          shortest_row[k] = cycle_now - sol_cycle[k];
        end
        sol_cycle[k] = cycle_now;
      end
      if (pix_valid[k] && sent.sof) begin
        sof_cycle[k] = cycle_now;
      end
      if (pix_valid[k]) begin
        group_row[k] = int'(sent.row);
        if (sent.sol && sent.row % ROWS_PER_LENSLET == 0) begin
          group_starts[k]++;
        end
      end
    end

    fewest = group_starts[0];
    for (int k = 1; k < 4; k++) begin
      fewest = group_starts[k] < fewest ? group_starts[k] : fewest;
    end
    lenslet_starts = fewest;
  end

endmodule
