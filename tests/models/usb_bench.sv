`timescale 1ps/1ps

module usb_bench;

  logic       clkout;
  logic [7:0] chip_d;
  logic       chip_drives;
  logic [7:0] d = '0;
  logic       d_driven = 1'b0;
  logic       rxf_n, txe_n;
  logic       rd_n = 1'b1;
  logic       wr_n = 1'b1;
  logic       oe_n = 1'b1;
  logic       traffic_done = 1'b0;
  logic       timed_done, host_done;
  logic       usb_reset_force, fast_reset_force;

  usb_fifo_model u_chip (
    .clkout       (clkout),
    .d_out        (chip_d),
    .d_oe         (chip_drives),
    .d_in         (d),
    .d_in_driven  (d_driven),
    .rxf_n        (rxf_n),
    .txe_n        (txe_n),
    .rd_n         (rd_n),
    .wr_n         (wr_n),
    .oe_n         (oe_n),
    .traffic_done (traffic_done),
    .timed_done   (timed_done),
    .host_done    (host_done),
    .usb_reset_force  (usb_reset_force),
    .fast_reset_force (fast_reset_force)
  );

  string  scenario;
  longint launch_ps = 4_000;
  int     stalled_edges;
  longint edges;
  logic [7:0] loop [$];

  typedef enum int {READING, TURNAROUND, WRITING} mode_t;
  mode_t mode = READING;

  // a loopback device: every byte read is written back, with a turnaround cycle before writing
  task automatic launch(logic read, logic enable, logic write, logic drive, logic [7:0] value);
    #(launch_ps);
    rd_n = ~read;
    oe_n = ~enable;
    wr_n = ~write;
    d_driven = drive;
    d = value;
  endtask

  always @(posedge clkout) begin
    logic  read, enable, write, drive;
    mode_t previous;

    edges++;
    if (txe_n)
      stalled_edges++;
    if (!rd_n && !oe_n && !rxf_n)
      loop.push_back(chip_d);
    if (!wr_n && !txe_n)
      void'(loop.pop_front());

    read = 1'b0;
    enable = 1'b0;
    write = 1'b0;
    drive = 1'b0;
    previous = mode;
    case (mode)
      READING:
        if (loop.size() >= 3 || (rxf_n && loop.size() > 0)) begin
          mode = scenario == "contention" ? WRITING : TURNAROUND;
        end else begin
          enable = scenario != "read_without_oe";
          read = !rxf_n || scenario == "read_without_oe";
        end
      TURNAROUND:
        mode = WRITING;
      default: ;
    endcase
    if (mode == WRITING && (previous == WRITING || scenario == "contention")) begin
      if (loop.size() == 0) begin
        mode = READING;
        enable = 1'b1;
      end else begin
        // a paced writer strobes every third edge only, and retries a refused byte at its next one
        write = !scenario.substr(0, 4).compare("paced") ? edges % 3 == 0 : 1'b1;
        drive = scenario != "undriven";
      end
    end

    fork
      launch(read, enable, write, drive, loop.size() > 0 ? loop[0] : 8'h00);
    join_none
  end

  initial begin
    if (!$value$plusargs("scenario=%s", scenario))
      $fatal(1, "no +scenario=<name>");
    if (scenario == "setup")
      launch_ps = 10_000;
    wait (timed_done === 1'b1);
    #1_000_000;
    traffic_done = 1'b1;
    fork
      wait (host_done === 1'b1);
      #5_000_000_000;
    join_any
    #2_000_000;
    u_chip.finish();
    u_chip.summary("usb_errors", $sformatf("%0d", u_chip.errors));
    u_chip.close_log();
    $display("RESULT errors %0d checks %0d read %0d written %0d expected %0d stalled_edges %0d done %0d",
             u_chip.errors, u_chip.checks, u_chip.bytes_read, u_chip.bytes_written, u_chip.response_expected,
             stalled_edges, host_done);
    $finish;
  end

endmodule
