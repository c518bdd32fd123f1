#!/usr/bin/env python3

import sys

HOST = "  localparam real HOST_PERIOD = 20.0;\n"
BYTE = "  localparam int FAST_BYTE_HALF_PS = 6250;\n"
MAIN = "  // MAIN\n"
CASE = '      default: fail({"unknown test ", test});\n'

CLOCKS = """  function automatic real host_period_argument();
    real value;
    if (!$value$plusargs("host_ns=%f", value))
      value = 20.0;
    return value;
  endfunction

  function automatic int byte_half_argument();
    int value;
    if (!$value$plusargs("byte_half_ps=%d", value))
      value = 6250;
    return value;
  endfunction

  real HOST_PERIOD = host_period_argument();
  int FAST_BYTE_HALF_PS = byte_half_argument();
"""

RUN = """  // FRAME LATENCY
  // The line period is the shortest that the engine, the link and the port allow: 320 slots,
  // the burst with its gaps, and 641 host cycles for a line and one cycle with vid_lval low
  // (+port_cycles=640 sets the port's share to the line alone).
  task automatic run_latency();
    int id;
    int port_share;
    int burst_cycles;
    int port_cycles;
    int unsigned last_line;
    real line_end;
    real fval_fall;
    real latency;
    real pass_ns;
    real port_ns;
    real bound_slots;
    real bound_rows;
    real deadline;
    bit [31:0] status;
    burst_cycles = int'($ceil(((LINE_BYTES + 6) / 2 + 2 * dphy_feed::idle_cycles + 8) * (FAST_BYTE_HALF_PS / 500.0) / core_period));
    if (!$value$plusargs("port_cycles=%d", port_share))
      port_share = 641;
    port_cycles = int'($ceil(port_share * HOST_PERIOD / core_period));
    if (burst_cycles > line_period)
      line_period = burst_cycles;
    if (port_cycles > line_period)
      line_period = port_cycles;
    load_case("workload", 1);
    set_watchdog(HEIGHT + 40);
    write_case_registers();
    enable_link(1'b1);
    clear_faults();
    // The frame start follows the enable by 64 core cycles, so that the enable has reached the
    // receiver also where clk_core is slow against the byte clock's burst start.
    next_frame_cycle = core_cycle + 64;

    id = expect_frame(0, HEIGHT, HEIGHT);
    last_line = dphy_feed::bursts_presented + HEIGHT + 1;
    fork
      begin
        wait (dphy_feed::bursts_presented == last_line);
        line_end = $realtime;
        @(negedge vid_fval);
        fval_fall = $realtime;
      end
    join_none
    send_frame(0, HEIGHT, 1'b1);
    deadline = $realtime + 12.0 * line_period * core_period;
    while (!closed_lines.exists(id) && $realtime < deadline)
      #(1000.0);
    if (!closed_lines.exists(id)) begin
      spi_read(REG_STATUS, status);
      fail($sformatf("the frame has not left the output 12 line periods after its last line, STATUS 0x%08h", status));
    end
    if (closed_cut[id])
      fail("the frame did not leave the output whole");
    wait_ns(2000.0);
    check_status(32'd1 << FRAME_DONE, "after the frame");

    latency = fval_fall - line_end;
    pass_ns = WIDTH * slot_cycles * core_period;
    port_ns = 641.0 * HOST_PERIOD;
    bound_slots = 4.0 * pass_ns + 640.0 * HOST_PERIOD;
    bound_rows = 4.0 * (pass_ns > port_ns ? pass_ns : port_ns) + 650.0 * HOST_PERIOD;
    $display("FIGURE clocks core %0.3f ns host %0.3f ns byte %0.3f ns lanes %0d line period %0d core cycles (%0.3f us, %0.2f host cycles)",
             core_period, HOST_PERIOD, FAST_BYTE_HALF_PS / 500.0, lanes, line_period, line_period * core_period / 1000.0,
             line_period * core_period / HOST_PERIOD);
    $display("FIGURE latency %0.3f us, %0.3f line periods", latency / 1000.0, latency / (line_period * core_period));
    $display("FIGURE 4 x 320 x S core cycles + 640 host cycles %0.3f us, latency %0.3f of it", bound_slots / 1000.0, latency / bound_slots);
    $display("FIGURE 4 x max(320 x S core cycles, 641 host cycles) + 650 host cycles %0.3f us, latency %0.3f of it",
             bound_rows / 1000.0, latency / bound_rows);
  endtask

"""


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: frame_latency_probe.py TESTBENCH OUTPUT")
    source, output = sys.argv[1:3]
    text = open(source).read()
    for marker in (HOST, BYTE, MAIN, CASE):
        if text.count(marker) != 1:
            sys.exit(f"frame_latency_probe: {marker.strip()!r} is not found once in {source}")
    text = text.replace(HOST, "").replace(BYTE, CLOCKS)
    text = text.replace(MAIN, RUN + MAIN)
    text = text.replace(CASE, '      "latency": run_latency();\n' + CASE)
    open(output, "w").write(text)


if __name__ == "__main__":
    main()
