module pixel_source
  import carabid_tb_pkg::*;
(
  input  logic        clk,
  input  longint      cycle_now,
  output logic [3:0][23:0] pix_data,
  output logic        pix_valid,
  output logic        pix_sol,
  output logic        pix_sof
);

  typedef struct {
    logic [15:0] seed;
    int          first_row;
    int          row_count;
  } job_t;

  job_t   jobs[$];
  int     row;
  int     beat;
  logic   running;
  logic   stop_request;
  int     lenslet_starts;      // lenslet rows begun since the last restart
  int     current_row;
  longint job_first_cycle;
  longint done_first_cycle;    // first and last beat of the last finished job
  longint done_last_cycle;
  int     jobs_done;

  initial begin
    jobs.delete();
    row = 0;
    beat = 0;
    running = 1'b0;
    stop_request = 1'b0;
    lenslet_starts = 0;
    current_row = 0;
    job_first_cycle = 0;
    done_first_cycle = 0;
    done_last_cycle = 0;
    jobs_done = 0;
    pix_valid = 1'b0;
    pix_sol = 1'b0;
    pix_sof = 1'b0;
    pix_data = '0;
  end

  // QUEUE CONTROL

  task automatic send_rows(input logic [15:0] seed, input int first_row, input int row_count);
    job_t job;

    job.seed = seed;
    job.first_row = first_row;
    job.row_count = row_count;
    jobs.push_back(job);
  endtask

  task automatic wait_sent();
    while (jobs.size() != 0 || running) begin
      @(negedge clk);
    end
  endtask

  task automatic stop();
    stop_request = 1'b1;
  endtask

  task automatic clear_count();
    lenslet_starts = 0;
    current_row = -1;
  endtask

  // BEAT GENERATION

  always @(negedge clk) begin
    if (stop_request) begin
      jobs.delete();
      running = 1'b0;
      stop_request = 1'b0;
      current_row = -1;
    end

    if (jobs.size() == 0) begin
      running = 1'b0;
      pix_valid = 1'b0;
      pix_sol = 1'b0;
      pix_sof = 1'b0;
    end else begin
      if (!running) begin
        running = 1'b1;
        row = jobs[0].first_row;
        beat = 0;
        job_first_cycle = cycle_now + 1;
      end

      if (beat == 0 && row % ROWS_PER_LENSLET == 0) begin
        lenslet_starts++;
      end
      current_row = row;

      pix_valid = 1'b1;
      pix_sol = beat == 0;
      pix_sof = beat == 0 && row == 0;
      for (int k = 0; k < 4; k++) begin
        pix_data[k][11:0] = pixel(512 * k + 2 * beat, row, {16'd0, jobs[0].seed});
        pix_data[k][23:12] = pixel(512 * k + 2 * beat + 1, row, {16'd0, jobs[0].seed});
      end

      beat++;
      if (beat == BEATS_PER_ROW) begin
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
  end

endmodule
