Design review
=============

The plan was reviewed before design work by readers who had only the requirements and the
plan, each looking for one kind of fault (ordinary operation, limits and errors, budgets).
A second reading of the plan, again from the requirements and the plan alone, added
findings 10 to 12. Findings 13 to 15 come from the three mutants that survived the testbench in
run signoff-4. Findings 16 to 29 come from a review of release 1.1's SPI held-access change,
made before its RTL from the interface specification and the change's plan alone, and finding
30 from a mutant that survived the testbench at release 1.1's level. Findings 31 to 35 come
from a review of the three-lane derivative (level berkane3) from the requirements, the plan and
its derivative section, the RTL and the first synthesis at three lanes, made before its layout,
and finding 36 from the derivative's sign-off configuration. Findings 37 to 41 come from a
reading of release 2.0's function at its pins, made from the interface specification against
its RTL by reading only. Each was then run on release 2.0's RTL with its bench run, and the rows
of findings 38 and 41 say where the run showed more than the reading. Findings 42 to 46 come
from a reading of the power-recovery order of release 2.2 (level berkane3_lp) against the
requirements, the plan, the RTL and the kit's views, made before its RTL change. Finding 47 comes
from a case run at the pins of release 2.2's RTL, an abort of a frame started in the blanking
after a whole frame. Every row gives the
failing case, its severity, the fix that the design or the plan carries or the reason for none,
and the test or run of this project that covers it.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - Frame-start priming added e of rows -1 and 0, and the pass over centre row 0 then
       subtracted e(-2), which was never added. With clamped rows e(-2) is not zero for any
       offset with dx other than 0, so every column sum was short for the whole frame and
       could wrap below zero.
     - serious
     - Passes over centres -2, -1 and 0 only add. Subtraction starts at centre row 1.
     - bench run test=borders (textured row 0 above flat rows) against the reference model;
       the model's own test that a wrong start rule differs from the direct sum
   * - 2
     - Row turnover cost extra slots: D(0) needed C(-1) and C(0) before x = 0, and all 24
       first-word reads fell in one slot, six per SRAM against two. A row took at least
       322 x 9 cycles, 9.06 a pixel.
     - serious
     - Column sums replicated at the left and right edges, an 80-word ring per offset that
       runs on across rows, slot 319 updating the next row's C(0), and the window preload in
       the read slots that the clamped columns leave free. A row takes exactly 320 x S cycles.
     - bench run test=workload, FIGURE pixel_cycles against the specification's goal, at the
       link's full rate
   * - 3
     - vid_lval could not frame a line: the core makes a pixel every 78.3 ns and the port
       sends one every 40 ns, so an 8-pixel FIFO ran dry after about 16 pixels.
     - serious
     - Output line queue in words 320 to 511 of the eight line buffers, striped, 1,536 words.
       A line is released only when it is complete. vid_lval stays high for 640 host cycles.
     - bench run test=workload checks that every line is 320 pixels with vid_lval unbroken
   * - 4
     - Gating the lanes and accumulators while input was not ready froze candidates between
       the column-sum read and the accumulators, breaking the 8-cycle bound at any line
       period above 320 x S or at a slow link.
     - moderate
     - Only the issue stage waits. Later stages carry valid bits and drain. A clock gate
       closes a stage only while its valid is low.
     - RTL assertion of the 8-cycle bound in every run, including test=slow_link
   * - 5
     - A line with a CRC error could not be dropped because the core has used it before the
       CRC is known. A short line, an input overflow or a receiver reset left a pass waiting
       for columns that never came, and an output reset mid-row stalled the core.
     - serious
     - Drop a packet only for header faults. Keep CRC-failed pixels, count them, raise irq
       and flag the rows. A short line aborts the frame. While the output is in reset the
       core drops pixels and the output restarts at the next frame.
     - bench runs test=errors, test=reset_rx, test=reset_out, test=reset_core, each with an
       access in the first cycle after reset and a clean next frame
   * - 6
     - In shift mode the reset synchronizers and the reset control bits were in the chains,
       so a shifted 0 asserted a domain reset and cleared part of a chain mid-shift.
     - serious
     - In test_mode each reset wrapper takes its reset and the SPI clear straight from rst_n,
       held inactive by the tester. test_mode is held by case analysis in shift.
     - ``make scan-check``, which ``make signoff`` runs after the sign-off command. It traces
       the four chains in the routed netlist from scan_out back to scan_in and checks that
       they hold every scan flop. The simulator then shifts a flush pattern (0101, then 0011,
       each as long as the longest chain) through all four with test_mode and scan_en high
       and rst_n held inactive. A reset asserted from inside a chain would clear flops
       mid-shift and show as wrong bits. On the release-1.0 layout it found 4 chains of 2,786
       to 2,787 flops, 5,574 bits each, 0 wrong. ``make scan-check-bad`` cuts one chain link, and both the tracing and
       the shift run must fail on it. Sign-off in mode shift.
   * - 7
     - One DDR output cluster on one clock leaf could not hold the 1.0 ns window: pad rise and
       fall differ, a clock used as data earns no shared-buffer credit, and pads 400 to
       1,100 um away added about 0.45 ns. One leaf for 29 sinks also broke the fanout of 8.
     - serious
     - A DDR cell at each pad, vid_clk through an identical cell with constant inputs, a
       hand-balanced clk_host spine with at most 8 sinks a leaf, all 15 output pads of one
       type, clk_host at the east end of the north edge, an east column of cells.
     - sign-off timing of vid_data and the valids in mode func at every corner; the floorplan
       check holds each DDR cell near its pad
   * - 8
     - 14, 21, 17 and 16 pads a side did not match the 17 leads a side of a 68-pin QFN.
     - moderate
     - 17 pads a side by moving supply pads only.
     - the floorplan check of pads per side and their order
   * - 9
     - Channel 2 at 350 um held about 0.53 mm2 of cells while channel 1 and the southeast
       region were nearly empty, and the lane products and the line-buffer write path had to
       cross row 4 through one 95 um gap.
     - moderate
     - Channel 1 about 150 um, channel 2 about 450 um, now 200 and 560 um with the core sized
       from the synthesized cells. Lane products summed before the accumulators, which sit in
       channel 2 with the normalizer and the inverse table. East column for vertical wires.
     - the floorplan check of the channel heights; the global route at the end of placement,
       which ends without overflow
   * - 10
     - A two-bit header error or a wrong word count dropped one line without ending the frame,
       so every later line moved up one row, the host got a displaced image, and at the end
       the core waited for a row 239 that never came, with vid_fval high.
     - serious
     - Abort the frame on an uncorrectable header, on a RAW12 packet whose word count is not
       1920, and on a frame end before 240 lines. Only other data types and virtual channels
       are ignored.
     - bench run test=errors (two-bit header error and word count, each followed by a clean
       frame, and the early frame end in its run with +frames=full), passing
   * - 11
     - The output window left no room for the vid_clk setup uncertainty (3% of 20 ns) and 5%
       OCV: with data and clock on opposite pad edges the data can arrive later than the
       0.4 ns that the window allows after the uncertainty.
     - serious
     - Open, and the requirement is not met. The kit's Out30mA pad rises in 4.48 ns and falls
       in 3.73 ns into 10 pF at the slow corner with the present input slew. The 5% derate on
       about 4 ns of pad delay alone takes the 0.4 ns that the window leaves after the 0.6 ns
       setup uncertainty. The window cannot be judged fully before the clock tree of the DDR
       cells is built.
     - timing of the vid_* ports in mode func after placement (run place-2), at the slow
       corner with clk_host propagated but no clock tree. The clock-source paths read -1.49 ns
       of setup and -0.96 ns of hold slack against vid_clk. Only the slow corner was
       measured. The run record on the output window has the paths.
   * - 12
     - With center_weight 0 and a weight table whose entry 63 is 0, an isolated pixel gets
       no weight at all, so the normalizer divided 0 by 0.
     - moderate
     - When the weight sum is 0 the pixel's own stabilized taps go to the inverse table. The
       interface specification and the reference model state it.
     - bench run test=zero_weight against the reference model, passing
   * - 13
     - With clk_core stopped the SPI port neither refuses nor queues an access. Each access
       toggles one request line, so a second access before the clock starts returns the line
       to the level that the core has seen and both accesses are lost, and a read returns 0
       or an old value. A host that loads its registers before it starts clk_core would
       expect every write to be carried out.
     - moderate
     - Release 1.0 has none: its interface specification allows one write between the chip
       reset and the start of clk_core, and asks the host to start clk_core before any further
       access. Release 1.1 holds one access until the core acknowledges it and ignores later
       ones, with the decision on spi_miso (interface specification, Accesses while clk_core
       is stopped; findings 16 to 29).
     - Release 1.0: bench run test=cold_start makes that write after two chip resets with
       clk_core stopped, one of them after an odd count of accesses, and fails on the mutant
       that leaves the toggle out of the reset. Release 1.1: the same run goes on with two and
       three accesses before clk_core starts, which fails on the release 1.0 RTL.
   * - 14
     - The clock pin of the centre clock gate in the lane channel (u_lane_channel.u_gate_center)
       inverted, as the mutants check draws it. Both centre registers (center_issue and
       center_taps) then load at the falling edge of clk_core inside the cycle that enables
       them, half a cycle before the rising edge that loads them in the design.
     - none at the pins
     - None needed.
     - No run can show it, and the mutant stays a survivor. The registers' inputs come from
       rising-edge flops and stay steady from one rising edge to the next, so the early load
       takes the same values. The normalizer reads center_taps with acc_first, four cycles
       after the load, and the next load comes a slot (13 cycles) or more later. Every pin is
       therefore equal in every cycle of a simulation without delays, and the mutants check
       runs the testbench in no other kind. The testbench may not look inside the design, so
       it cannot assert the phase of the gated clock, and an assertion in the RTL would change
       the frozen RTL. With delays the early load still takes the same values as long as the
       inputs settle within half a cycle, so there it could only show as a timing failure.
   * - 15
     - The term !frame_done of line_start in the video port stuck at 1, as the mutants check
       draws it. In the one gap cycle after a frame's last line the port would then take a
       pixel word at the head of the output FIFO and put its taps on vid_data for one host
       cycle with vid_lval low.
     - none at the pins
     - None needed.
     - No input puts a line pixel at the FIFO head in that cycle, so no run can show it and
       the mutant stays a survivor. The port sets frame_done only when it takes the frame's
       last word, the last pixel of row 239. The output queue numbers released rows 0 to 239
       and drops the rest of a frame once it drops a row, so the word behind a last word is
       the next frame's first word, a close word, or none. Back-to-back frames and a frame
       that ends while the next frame's first line is queued put a first word there, and an
       abort puts a close word there, neither of which is a line pixel. An output or core
       reset in the last line returns the port to idle, which clears frame_done. Because
       the mutant's only symptom at the pins is data outside a line, every run of the
       testbench now checks that vid_data is 0 while vid_lval is low, which fails on a
       planted fault that holds the taps after a line.
   * - 16
     - With clk_core stopped a write is held and a second write is ignored. If the request
       registers loaded their address and kind at the 16th edge of every frame, the ignored
       write would overwrite the held one's address, and a held read could turn into a write.
     - serious
     - The request registers load only at a read's 16th edge and a write's 48th edge, and
       only while both held and refused are 0. At the 16th edge refused is still 0, so held
       decides, and after it refused does. No kind mux is needed.
     - bench run test=cold_start, two writes and then write, write and read before clk_core
       starts, each register read back once it runs
   * - 17
     - The specification put the whole SPI domain behind a two-edge reset release, and SCK
       runs only in frames, so the first frame after a chip reset would lose two edges and its
       access.
     - serious
     - None needed in the logic. The frame counter and shift registers are cleared by rst_n
       and spi_cs_n high and released by spi_cs_n falling. Only the request and acknowledge
       registers go through the SCK synchronizer, which releases them at the second edge,
       before their first use at the 16th. The specification now says so.
     - bench run test=cold_start, the first access after each chip reset with clk_core
       stopped and running
   * - 18
     - rst_n released while spi_cs_n is low and SCK runs would start the frame count at an
       arbitrary edge.
     - moderate
     - The specification requires spi_cs_n to be high when rst_n is released, which the
       crossing of the frame clear already assumed.
     - Not tested, because the specification does not allow it.
   * - 19
     - held is 1 at the first two edges of the frame after every access, because the
       acknowledge is sampled only on SCK. Any state that chip select clears or loads would
       then change with clk_core running.
     - moderate
     - None needed. The block reaches only the request registers' synchronous enables, which
       act at the 16th and 48th edges. The frame clear keeps the pad's chip select, and the
       netlist edit checks that exactly one chip select gate reaches a reset pin.
     - equivalence of the ECO's netlist with the synthesized patched RTL in sign-off, and the
       twelve bench runs, unchanged, on the patched RTL
   * - 20
     - clk_core starts or stops inside a read frame. The read data may be the old or the new
       value, or a mix, while the decision shows 0.
     - moderate
     - The specification leaves read data undefined in that case and asks the host not to
       start or stop clk_core between a read's 16th rising and 24th falling edge.
     - Not tested, because the outcome is not defined.
   * - 21
     - The four new registers are on no scan chain and drive scanned request registers and
       the spi_miso gate, so a scan test sees them as unknown.
     - none at the pins
     - None in the layout, which has no room for a chain change in an ECO. The release 1.1
       record lists the four registers and the reason.
     - Not covered. The project's scan check flushes the chains, which the change leaves as
       they are.
   * - 22
     - An earlier access acknowledged between the 14th and 16th edges of the next frame still
       gets that frame's access ignored.
     - minor
     - The specification says which edge the decision reads and that spi_miso reports the
       outcome either way.
     - Not tested, because either outcome is allowed.
   * - 23
     - A write cut short after its 16th edge shows 0 ("taken") but is discarded.
     - minor
     - The specification says the decision holds only if the frame reaches the 48th edge.
     - bench run test=cold_start, a write cut at cycle 30 with nothing held
   * - 24
     - In a frame with extra SCK cycles the new decodes would fire again if the frame count
       wrapped.
     - minor
     - None needed. The count saturates at 63, so each decode fires once a frame.
     - bench run test=cold_start, a 130-cycle write while an access is held
   * - 25
     - No minimum time with spi_cs_n high was given, and the frame clear needs a pulse width.
     - minor
     - The specification asks for 50 ns.
     - Not tested: the testbench keeps every gap above it.
   * - 26
     - spi_miso with spi_cs_n high was not specified, and the clears of refused and of the data
       shift register can leave a short pulse on spi_miso after an ignored read is cut.
     - minor
     - The specification gives spi_miso as 0 from 15 ns after spi_cs_n rises.
     - Not tested at the pins; the pulse needs delays, which the bench does not model.
   * - 27
     - A kind mux selected from a bit that moves through the shift register.
     - minor
     - None needed: the block has no kind mux (finding 16), and the frame kind is a register
       loaded at the first edge.
     - as finding 16
   * - 28
     - The specification said no port accepts a transfer while the logic behind it is in
       reset, yet the SPI port takes an access while a stopped clk_core holds the register
       file in reset.
     - minor
     - The specification now says that no transfer is carried out while the logic is in reset,
       and that the SPI port takes and holds one access.
     - bench run test=cold_start, a write before clk_core starts after a chip reset
   * - 29
     - With clk_core below about 6 MHz the acknowledge misses the next frame's 14th edge, so
       close accesses are ignored.
     - minor
     - The specification says that below 6 MHz an access can be ignored and must be repeated.
     - Not tested: every run of the testbench has clk_core at 115 MHz or stopped.
   * - 30
     - The byte clock inverted at the functional input of its clock mux
       (u_core.u_clock_mux_byte.u_cell, pin A0), as the mutants check draws it at release
       1.1's level. The whole byte domain then runs on the falling edge of BYTE_CLK.
     - none at the pins
     - None needed.
     - No run can show it, and the mutant stays a survivor. The D-PHY sets its outputs a short
       delay after the rising edge of BYTE_CLK and holds them for the cycle, so a receiver on
       the falling edge takes the same bytes in the same order half a cycle earlier. Every
       other input of the byte domain comes through a synchronizer or is static while the
       receiver is enabled, and the input FIFO hands the words to the core domain through
       Gray pointers, so the core sees the same words with a latency that moves by half a
       byte clock, which no pin defines. Release 1.0's draw did not hold this mutant.
   * - 31
     - The plan sized the chip by the requirements' estimate of about 31,000 cells at three
       lanes, and level berkane holds twice that, 62,000. The derivative synthesizes to 66,158
       cells at three lanes (run berkane3-synth-1), over 62,000 before placement, while its own
       ceiling of 134,000 doubles a count from synthesis. The frozen RTL cannot be reworked in
       the derivative.
     - moderate
     - The plan's size is corrected from the design, to about 60,000 cells at two lanes and
       66,000 at three. The requirements' count is an estimate, not a limit, so no target is
       missed. The derivative is judged against its own ceiling of 134,000 cells and the
       plan's corrected size, and the design is neither padded nor cut.
     - the plan, section Size; run berkane3-units-1, cells and flops by unit at three lanes;
       the sign-off cell count at level berkane3
   * - 32
     - The spare flops are scan flops (sg13g2_sdfrbpq_1) on no chain. The project's scan
       checks required the chains to hold every scan flop, so the derivative's layout failed
       them with 11,830 of 11,894 chained.
     - moderate
     - The layout leaves spare flops (instances spare_*) out of the chains, and both scan
       checks count them apart and require their SCD and SCE to come from a tie-low cell.
     - scan-check and floorplan-check on the berkane3 layout; scan-check-bad, whose copy with
       a spare flop's SCE tied high must fail
   * - 33
     - The spare cells have no counterpart in the RTL, and their 64 flops could meet the
       equivalence check's register pairing only in the full sign-off run.
     - moderate
     - The spares are added at global placement, before the placed netlist that CI proves
       against the RTL, under one instance prefix.
     - CI's equivalence check of the berkane3 placed netlist; the sign-off logic check at
       level berkane3
   * - 34
     - A spare group has 18 input pins. One tie-low and one tie-high cell a group would put up
       to 17 loads on a tie net, against the kit's fanout of 8.
     - minor
     - Three tie-low cells a group, each with at most 8 loads (the four NAND2 and NOR2, then
       the inverter, MUX2 and buffer, then the flop's five pins, reset held low).
     - sign-off fanout check at level berkane3
   * - 35
     - A core height of 2384 um was taken to give 52% over the L, but the rows snap it to
       whole 3.78 um rows, and the starting utilization of the synthesized cells comes out
       below 52%.
     - minor
     - None needed. The floorplan has 629 rows (2377.62 um) and an L of 5.715 mm2, so the
       synthesized cells and SRAMs fill 51.8%, and 52.0% with the spare cells that the outline
       was sized for. Both lie inside the plan's tolerance of 2%.
     - floorplan-check on the berkane3 layout
   * - 36
     - The sign-off bench simulates the chip top with its parameters as written and may not
       override one, so the derivative's copy at LANES = 2 would read 2 from the LANES register
       and run 13 cycles a pixel, and the locked goals of 3 lanes and 12.77 Mpixel/s fail.
     - serious
     - The derivative's copy of the RTL gets one patch of its own (berkane3/lanes.patch), which
       sets the chip top's default to LANES = 3. Synthesis passes the same value by parameter.
       rtl/ is unchanged.
     - sign-off goals bench_lanes, lane_cycles_over_first and pixel_rate_mpix at level berkane3
       (run berkane3-signoff-1: 3 lanes, 9 cycles, 12.78 Mpixel/s)
   * - 37
     - An output reset that begins and ends between two lines of a frame goes unreported. The
       core starts no line while the reset lasts, so the output queue sets neither its frame
       drop nor output_dropped. The frame's remaining lines then enter the output FIFO and the
       video port discards them while idle, so the pins are right, but STATUS.output_dropped
       stays 0 and the frame's last pixel still sets frame_done and counts in FRAME_COUNT. A
       line leaves in about 12.8 us of a 25 us line period at three lanes, so about half of all
       short output resets land between lines.
     - serious
     - Release 2.1, a change in metal on release 2.0's spare cells. The output queue drops the
       rest of a frame and sets output_dropped whenever the output is in reset while the
       frame's lines are being released, and a frame dropped this way sets no frame_done when
       its last pixel enters the FIFO. The interface specification gives one outcome for a
       reset at any point of a frame (Clock domains and resets).
     - bench run test=reset_out_gap, which fails on release 2.0's RTL and passes on release
       2.1's; the sign-off of level berkane3_eco
   * - 38
     - Only the first packet of an HS burst is decoded. A header is recognised only in the first
       byte pair after the sync, and after a short packet or a line's CRC pair the receiver
       returns to idle. A sensor that sends frame start and line 0 in one burst loses line 0,
       so the frame has 239 lines and is aborted at its frame end, and no whole frame leaves
       the chip. CSI-2 allows several packets in one transmission. The bench run showed one
       difference from the reading: the frame's lines do leave the output before the abort,
       235 of them, each carrying the row after the one it is counted as.
     - serious for interoperability
     - The interface specification (Video input) requires each packet in its own HS burst and
       gives what the receiver does otherwise. Decoding later packets needs a 16-bit byte count
       to pass over packets of other types, which is beyond a change in metal, so this is a
       listed weakness of every release.
     - bench run test=burst_packets
   * - 39
     - A frame cut by a receiver reset never closes while CONTROL.enable is 0. The receiver
       queues a frame start only while enable is 1, so the core's frame stays open, vid_fval
       stays high and STATUS.frame_abort is not set until a core reset or a frame start taken
       with enable 1, against the specification's outcome of a receiver reset.
     - serious
     - Release 2.1, a change in metal on release 2.0's spare cells. The receiver queues every
       frame start whatever enable is, and the core closes an open frame as an abort and then
       ignores the start while enable is 0.
     - bench run test=reset_rx_disabled, which fails on release 2.0's RTL
   * - 40
     - The specification gave the two-lane values where the three-lane chip differs. LANES
       reads 0x00000903 at three lanes, not 0x00000D02, and the shortest line period is
       25.04 us at 9 cycles a pixel, not 36.17 us at 13.
     - moderate
     - The interface specification gives the values of both builds (Registers).
     - the read of LANES in every bench run of level berkane3_eco, against 0x00000903
   * - 41
     - With clk_core stopped while a line leaves the pins, the video port pads the missing
       pixels with zeros and ends the line at 640 host cycles, but it does not discard that
       line's late words. They start the next line, every later line of the frame is shifted,
       and the frame's last words can be stranded with vid_fval high until the next frame's
       words arrive. The bench run confirmed this for a stop that leaves one to three pixels
       late. With four or more late, the late pixels leave as a line of their own padded with
       zeros, the later lines are whole one line down, the frame shows 241 lines and nothing is
       stranded. The cut frame counts in FRAME_COUNT in both cases, and the next frame leaves
       whole.
     - moderate
     - The interface specification (Video output) requires clk_core to run while a frame leaves
       the output and gives the outcome otherwise, the next frame included. Discarding the late
       words needs a count of missing words (about nine flops and an adder), which is beyond a
       change in metal, so this is a listed weakness of every release.
     - bench run test=core_clock_stop
   * - 42
     - A read register of sram_512x64 clocked only in the cycle after a read equals release
       2.1's only because the macro holds A_DOUT through writes and idle cycles (A_REN tied to
       the complement of A_WEN). The equivalence run boxes every macro, so A_DOUT is a free
       input there: release 2.1's register follows it every cycle and the gated one does not,
       and colsum_store uses bank_rdata in slots that issued no read. The proof reports a
       difference, not an undecided point.
     - serious
     - The proof of release 2.2's netlist against release 2.1's RTL takes the clock gates as
       enables and lists every point that differs. The SRAM read registers' points are stated
       as not proven, and their equality rests on the macro's hold behaviour, which the plan
       cites from the kit's model and Liberty (Power recovery of release 2.2), and on the bench.
     - make b3lp-equiv-2-1 with its list of differing points; every bench run at RTL and gate
       level of level berkane3_lp; fault read_gate_closed
   * - 43
     - The mutants check runs a copy of the RTL with no delays, in which a gated register that
       loads from a flop or macro output of the free-running clock sees that source's new
       value. A gated read register would take the second of two reads back to back, and a
       gated table entry whose write strobe comes from a free-running register would see the
       strobe already fallen, so the run without a mutant would fail.
     - serious
     - The gated registers load only from held request fields, their own value or registers of
       the same gated depth. Each strobe goes into its gate's enable and not into the data, and
       the tables keep a stable address decode. The run without a mutant passed in level
       berkane3_lp, so no module joined mutants.keep beyond colsum_store, kept as in release
       2.0.
     - sign-off's mutants check of level berkane3_lp (26 of 30, 18 of 20)
   * - 44
     - Power read from a placed DEF or after the clock tree does not compare with release 2.1's
       routed figure, since there is no tree or no wiring to extract there, and release 2.1 has
       no figure at those stages.
     - moderate
     - The goal is judged on routed DEFs only, and every power figure of release 2.2 in the
       records comes from a routed layout measured by sign-off's power check. No stage figure
       is used.
     - the closing record's table of release 2.1's and 2.2's power by class, unit and domain
   * - 45
     - The order's estimate overstated what the named registers give: the tables hold 1,728
       entry flops, synthesis keeps 640 read-register flops, and a holding flop draws 0.021 to
       0.031 pJ a cycle, so never clocking them saves about 9.5 mW against the 13.4 mW needed.
     - serious
     - The plan's budget (Power recovery of release 2.2) comes from release 2.1's sign-off
       report split by unit, where a holding flop draws about 5 uW and its share of the clock
       tree about 1.4 uW more. It adds the FIFO storage and the register file, and comes to
       about 19 mW with the tree below each gate.
     - the plan's Power recovery section and the closing record's estimated and measured
       saving of each measure
   * - 46
     - Clock-gate enable timing cannot be checked in mode shift: the shift constraints hold
       scan_en at 1, so every gate's test enable is a constant 1 and no enable path is timed
       there.
     - moderate
     - Enable setup at the slow corner and hold at the fast corner are checked in mode func,
       and each gate's enable is reported as a timed endpoint with its slack. In shift every
       gate is held open by scan_en, as the plan says.
     - sign-off's timing in mode func at three corners; make b3lp-gate-report
   * - 47
     - A frame start taken in the four line periods after a whole frame's end, while the engine
       still runs that frame's passes 236 to 239, resets the write position to row 0 of the new
       frame. The frame control held those passes ready only through the pending start, so an
       abort of the new frame before its passes began (an early frame end, or a two-bit header
       error on its next packet) left the passes waiting for rows of the next frame. The whole
       frame's last four lines then left one for each line of the next frame, vid_fval stayed
       high, and the next frame overflowed the input FIFO and was cut after 4 lines, with
       FRAME_COUNT short by one. Without a next frame the whole frame never ended.
     - serious
     - Release 2.3 keeps a flag for the running frame, set when its 240th row is written and
       cleared when the engine starts the next frame, and the passes' readiness rests on that
       flag and the frame's own write position alone. The frame control was read for the other
       states that a frame start or the abort of a pending frame changes (the pop position,
       the write guard, the window read, CRC_ROWS and the status pulses), and each belongs to
       the new frame or leaves the running one alone.
       Releases 1.0 to 2.2 keep the fault.
     - bench run test=abort_after_frame (both causes, at LANES 3); fault pending_abort_unmended
