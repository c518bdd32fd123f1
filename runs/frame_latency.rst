Frame latency at other clocks
=============================

The interface specification (Video input) gave the time from the end of a frame's last input
line to the end of its last output line as about four line periods, at most 4.1. That holds at
clk_core 115 MHz, clk_host 50 MHz and BYTE_CLK 80 MHz, but the same document allows a slower
clk_host, any clk_core of at least twice clk_host and a slower BYTE_CLK, and there the figure is
exceeded. We measured the latency across those clocks on both lane counts and replaced the
figure by a bound in clock cycles that every run meets.

Probe
-----

``runs/frame_latency_probe.py`` writes a copy of a level's testbench in which the clk_host period
(``+host_ns``) and the byte clock's half period (``+byte_half_ps``) are plusargs, and adds run
``test=latency``. clk_core comes from the bench's own ``+period_ns``. The run sends one whole
frame of the workload case's first image at the shortest line period that the engine (320 x S
core cycles), the burst with its gaps and the port (641 clk_host cycles, or 640 with
``+port_cycles=640``) allow, compares every pixel as any run does, and prints the time from the
end of the last line's burst at the D-PHY model's byte interface to the fall of vid_fval at the
pin. The probe is a record of this question, not a check of the chip, and stands in no make
target. The runs below were made before the probe waited 64 core cycles between the enable and
the frame start; that wait was added for the runs of the lowest clk_core against BYTE_CLK and
moves the latency by less than 30 ns where it was repeated.

The copies were made from level ``berkane3_lp``'s patched testbench and RTL (release 2.3, LANES 3)
and from release 1.1's RTL and testbench (the RTL with the SPI held-access patch, LANES 2), and
run in the simulator with two threads each. Run names below are ``latency-L3-NAME`` and
``latency-L2-NAME``.

Cause
-----

Read in frame_control, output_queue and video_out, and seen in a run of the same probe with a
monitor of the passes and line starts (host5 and std at LANES 3, not kept):

* The pass over centre row 236 reads row 239 as it is written, so it ends one pass time
  (320 x S core cycles) after that line begins to arrive. Passes 237 to 239 follow at one pass
  time each, since all rows are then written.
* A row is sent once it is complete and four of its pixels wait in the output FIFO. A line takes
  641 clk_host cycles at the port at the least, 640 with vid_lval high and one low.
* During the frame a pass cannot finish before the next line begins, because its last three
  slots read the next pass's first columns. Where 641 clk_host cycles are longer than a pass, the
  port is busy all the time. Row 235 then starts at the port just after row 239 begins to arrive
  (1.76 us after, in host5), and rows 236 to 239 follow it back to back, 641 clk_host cycles
  apart.

So the latency is about 4 pass times + 641 clk_host cycles - B where the engine is the slower,
and about 5 x 641 clk_host cycles - B where the port is, with B the last line's burst (12.04 us
at BYTE_CLK 80 MHz). At a line period of 640 clk_host cycles the port falls behind by up to one
cycle a line, which adds up to 240 cycles by the frame's end.

Results
-------

``old`` is the bound first proposed, 4 x 320 x S clk_core cycles + 640 clk_host cycles, and
``new`` the bound now in the specification, 4 x max(320 x S clk_core cycles, 641 clk_host cycles)
+ 650 clk_host cycles. Each entry is the latency as a fraction of that bound.

=============== ======== ======== ======== ========= ======= ========= ===== =====
run             clk_core clk_host BYTE_CLK line      latency latency   old   new
                MHz      MHz      MHz      period us us      line per.
=============== ======== ======== ======== ========= ======= ========= ===== =====
L3-std          115.0    50.0     80.0     25.04     101.794 4.065     0.901 0.900
L3-host40       115.0    40.0     80.0     25.04     105.006 4.193     0.904 0.902
L3-c63h32b74    63.8     31.9     74.5     45.14     189.084 4.189     0.942 0.941
L3-c82h41       81.6     40.8     80.0     35.29     145.957 4.135     0.930 0.929
L3-c100h50      100.0    50.0     80.0     28.80     116.911 4.059     0.913 0.912
L3-c60          60.0     50.0     80.0     48.00     194.134 4.044     0.948 0.947
L3-host20       115.0    20.0     80.0     32.06     149.181 4.653     1.129 0.928
L3-host12       115.0    12.5     80.0     51.28     245.459 4.786     1.622 0.955
L3-host5        115.0    5.0      80.0     128.21    630.719 4.920     2.764 0.981
L3-link20       115.0    50.0     20.0     48.95     88.835  1.815     0.786 0.785
L3-host25link20 115.0    25.0     20.0     48.95     103.525 2.115     0.823 0.805
L3-fit640       115.0    25.6     80.0     25.05     121.817 4.863     0.973 0.969
L2-std          115.0    50.0     80.0     36.17     146.419 4.048     0.930 0.929
L2-host40       115.0    40.0     80.0     36.17     149.656 4.137     0.931 0.930
L2-c63h32b74    63.8     31.9     74.5     65.20     269.611 4.135     0.960 0.959
L2-c82h41       81.6     40.8     80.0     50.98     208.850 4.097     0.951 0.950
L2-c100h50      100.0    50.0     80.0     41.60     168.271 4.045     0.939 0.938
L2-c60          60.0     50.0     80.0     69.33     279.751 4.035     0.964 0.964
L2-c57          57.5     50.0     80.0     72.35     291.754 4.033     0.965 0.965
L2-host20       115.0    20.0     80.0     36.17     165.794 4.584     0.938 0.936
L2-host12       115.0    12.5     80.0     51.28     245.619 4.789     1.254 0.955
L2-host5        115.0    5.0      80.0     128.21    630.719 4.920     2.313 0.981
L2-link20       115.0    50.0     20.0     48.95     122.335 2.499     0.777 0.776
L2-host25link20 115.0    25.0     20.0     48.95     135.245 2.763     0.794 0.792
L2-fit640       115.0    17.7     80.0     36.18     181.858 5.026     1.006 1.001
=============== ======== ======== ======== ========= ======= ========= ===== =====

Every run above ended with BENCH PASS and the frame whole at the pins. The fit640 runs set the
line period to 640 clk_host cycles (640.2 and 640.1) and are outside the bound's condition:
L2-fit640 exceeds it by 0.20 us, 3.6 clk_host cycles.

The first bound fails wherever 641 clk_host cycles are longer than a pass (host20 at LANES 3,
host12 and host5), by up to 2.76 times. The new bound holds in every run with a line period of
at least 641 clk_host cycles, at most 0.981 of it (host5). Its margin is mostly the last line's
burst. By the reasoning above the part of the latency that lies outside the 650 cycles and the
passes is the line's header and first pixels and a few clk_host cycles, which the burst covers
at any clk_host down to 1 MHz. At the shortest line period and 115, 50 and 80 MHz the latency is
4.065 line periods at LANES 3 and 4.048 at LANES 2, so the specification keeps "about four line
periods (at most 4.1)" for those clocks.

Found beside it: clk_core against BYTE_CLK
------------------------------------------

Two runs did not reach the latency (clk_host 50 MHz, BYTE_CLK 80 MHz)::

    latency-L3-c57 (57.5 MHz)
    BENCH FAIL the frame has not left the output 12 line periods after its last line, STATUS 0x000000a0
    latency-L2-c55 (55.0 MHz)
    BENCH FAIL the frame has not left the output 12 line periods after its last line, STATUS 0x000000a0

STATUS 0xA0 is overflow and frame_abort. At BYTE_CLK 80 MHz the first line overflows the input
FIFO at clk_core 57.5 MHz (LANES 3) and 55 MHz (LANES 2), and every frame is aborted, while 60
and 57.5 MHz pass. The core writes a pixel from the 8-word input FIFO at most every other cycle,
and not where the write would meet the slot's window read or queue write, while a burst at
80 MHz brings a pixel every 37.5 ns. The interface specification set no lower limit on
clk_core against BYTE_CLK then. It now states one (Video output), checked by the runs of the
record "Lowest clk_core against BYTE_CLK".

Not run
-------

* The four-lane build, which no level makes.
* Netlists; the runs are RTL only.
* Line periods other than the shortest for the clocks, clk_host below 5 MHz, and clk_core
  between 57.5 and 60 MHz at LANES 3 or between 55 and 57.5 MHz at LANES 2.
* The reference model has no timing, so nothing in it follows the latency.
