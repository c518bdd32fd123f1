SPI held-access change
======================

Release 1.1 changes only the SPI port. In release 1.0 every SPI access toggled the request line
into the core domain, whether or not the core had taken the access before it, so with clk_core
stopped a second access cancelled the first. In release 1.1 the port holds one access until the
core acknowledges it and ignores every access that ends while one is held. The interface
specification (SPI, and Accesses while clk_core is stopped) gives the behaviour at the pins.

The change is made as an ECO on the routed database of release 1.0. The frozen design's RTL,
constraints and layout scripts are not edited, and ``make signoff`` still builds the release
1.0 database. This folder holds the patch to the RTL and testbench, which make applies to a
copy, and the ECO's own layout scripts.

RTL change
----------

spi_slave gains an input ``ack_toggle`` and four registers. reg_file gains an output
``ack_toggle``, which is its existing register ``toggle_seen``: the core takes an access in the
cycle in which ``toggle_seen`` follows the synchronized request toggle, and its access registers
load the held kind, address and data in that same cycle.

.. list-table::
   :header-rows: 1

   * - register
     - clock and reset
     - function
   * - ack_stage1, ack_stage2
     - rising SCK, the SPI domain reset
     - two-flop synchronizer of ``ack_toggle``
   * - refused
     - rising SCK, the SPI frame clear
     - loads ``held`` at the 16th edge of every frame, the decision on the frame's access
   * - busy_out
     - falling SCK, the SPI frame clear
     - ``refused`` during cycles 16 to 23, ORed onto spi_miso

``held`` is ``req_toggle`` XOR ``ack_stage2``: the port took an access that the core has not yet
acknowledged. The request registers load only when chip select is low and both ``held`` and
``refused`` are 0. They load at the 16th edge of a read and the 48th edge of a write, and at no
other edge. At a read's 16th edge ``refused`` is still 0, so ``held`` decides. At a write's 48th
edge ``refused`` holds the decision of the 16th, and ``held`` is 0 whenever ``refused`` is,
because nothing toggles in between. A write shown as ignored thus stays ignored even if the
core catches up within the frame, and an ignored access never alters a held one. The frame count
saturates at 63, so both new decodes fire once in a frame of any length. spi_miso is ``busy_out`` OR (``shift_out[31]`` AND NOT
``refused``), which gives 0 in an ignored read's data cycles without touching the read data
shift register.

With clk_core running the acknowledge is back long before the next decision, ``held`` is 0 at
every decision, ``refused`` stays 0, and every register that release 1.0 has behaves exactly as
before.

Crossings
---------

.. list-table::
   :header-rows: 1

   * - from
     - to
     - scheme
     - reason
   * - reg_file ``toggle_seen`` (clk_core)
     - spi_slave ``ack_stage1`` (SCK)
     - two-flop synchronizer
     - a level that changes once for each access. SCK runs only inside frames, and a decision
       comes at a frame's 16th edge, after 14 edges of that frame have sampled it
   * - chip reset, SPI frame clear
     - ``refused``, ``busy_out``
     - released by chip select
     - as the frame logic of release 1.0: the clear ends with the falling edge of spi_cs_n,
       at least 10 ns before the first SCK edge
   * - spi_slave ``req_write``, ``req_addr``, ``req_wdata``
     - reg_file access registers
     - qualified by the request toggle
     - now held from the toggle until the acknowledge, not only to the next frame

Resets
------

The chip reset clears ``req_toggle`` and ``ack_stage1``/``ack_stage2`` through the SPI
domain's reset synchronizer (asserted at once), and ``toggle_seen`` with both request
synchronizer flops through the register file's reset synchronizer (asserted at once), whether
clk_core runs or not. After it ``held`` is 0 on both sides and the first access is taken. The
SPI frame clear (chip select high, or the chip reset) clears ``refused`` and ``busy_out``, so a
frame cut short leaves no decision behind. The core reset (CONTROL.core_reset) reaches neither
the register file nor the SPI port and so leaves a held access alone.

Netlist edit
------------

The edit on the routed release 1.0 database adds, next to the SPI logic:

- the four registers as plain flops with asynchronous reset (the falling-edge one with its own
  clock inverter), on the SCK leaf net that clocks ``req_toggle``
- an XOR for ``held`` and an OR of chip select, ``held`` and ``refused`` in front of the request
  registers' enable logic, while the frame clear keeps the pad's chip select. The block feeds
  only the synchronous enables, never a clear
- a decode of the frame count for the 16th edge and for cycles 16 to 23
- the spi_miso gate in front of the pad

Thirteen cells are added. No cell is removed or moved, and the clock tree is unchanged but for
the four new sinks on existing SCK leaves. Only the nets whose pins change are routed again.
The change cannot be metal-only, because the release 1.0 layout has no spare cells. A later
metal-only ECO would need spare flops and gates placed with the base layout.

Scan
----

The four new registers join no scan chain. Adding them would restitch a chain of the routed
layout and move its scan_out, and the four are reachable through the SPI pins in functional
test. They are listed in the ECO's record.
