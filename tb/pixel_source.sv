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
    for (int k = 0; k < 4; k++) begin
      queued[k].delete();
      stall[k] = 0;
      group_starts[k] = 0;
      group_row[k] = -1;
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
                           input int row_beats = 0, input logic [31:0] full_rows = '0);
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
    current_row = -1;
    for (int k = 0; k < 4; k++) begin
      group_starts[k] = 0;
    end
  endtask

  // BEAT GENERATION

  always @(negedge clk) begin
    logic  valid;
    beat_t fresh [4];
    beat_t sent;
    int    fewest;
    int    length;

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
      current_row = row;
      for (int k = 0; k < 4; k++) begin
        fresh[k].sol = beat == 0;
        fresh[k].sof = beat == 0 && row == 0;
        fresh[k].row = 12'(row);
        fresh[k].data[11:0] = pixel(512 * k + 2 * beat, row, {16'd0, jobs[0].seed});
        fresh[k].data[23:12] = pixel(512 * k + 2 * beat + 1, row, {16'd0, jobs[0].seed});
      end

      length = BEATS_PER_ROW;
      if (row == jobs[0].first_row + jobs[0].row_count - 1 && jobs[0].last_beats != 0) begin
        length = jobs[0].last_beats;
      end else if (jobs[0].row_beats != 0 && !jobs[0].full_rows[row % ROWS_PER_LENSLET]) begin
        length = jobs[0].row_beats;
      end

      beat++;
      if (beat == length) begin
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

      pix_sol[k] = pix_valid[k] && sent.sol;
      pix_sof[k] = pix_valid[k] && sent.sof;
      pix_data[k] = pix_valid[k] ? sent.data : pix_data[k];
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
