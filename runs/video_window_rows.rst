Pending rows of the video window
================================

Until this change each level's two rows of the video output window,
``LEVEL:slack:output_setup/*`` and ``LEVEL:slack:output_hold/*``, excused every output item of
both modes at every corner. Only four items fail at any level: output setup in mode func at the
three corners, and output hold in mode func at the slow corner, each with 14 video endpoints
missing. Output hold at the typical and fast corners and every output item of mode shift (the
scan outputs' 12 ns clock-to-out and spi_miso) pass, so a layout that broke one of them would have
ended SIGNOFF OPEN instead of SIGNOFF FAIL.

The rows now read ``LEVEL:slack:output_setup/func/*`` and
``LEVEL:slack:output_hold/func/slow_1p08V_125C`` at all five levels, and each reason gives the 14
failing endpoints as the report words them. The older levels' rows follow the items that their
release records list as failing (runs release-1.0, release-1.1b, release-2.0, release-2.1), which
are the same four.

Run narrow-rows-2.2
-------------------

Sign-off's timing check alone, ``signoff run signoff/berkane3_lp.toml --only slack -j 4``, on
release 2.2's routed database as rebuilt from commit ``f3bd451`` (routed DEF MD5 d41fc989, equal
to run release-2.2's), 236 s. The check ends OPEN with 35 of 39 items passed, and the four failing
items are the four that the narrowed rows name::

    fail  output_setup/func/slow_1p08V_125C    -0.24305 ns, clk_host to vid_data[4]; 14 of 20 endpoints miss
    fail  output_hold/func/slow_1p08V_125C     -0.18486 ns, clk_host to vid_data[7]; 14 of 15 endpoints miss
    fail  output_setup/func/typ_1p20V_25C      -0.20689 ns, clk_host to vid_data[4]; 14 of 20 endpoints miss
    pass  output_hold/func/typ_1p20V_25C       0.029844 ns, clk_host to vid_data[7]
    fail  output_setup/func/fast_1p32V_m40C    -0.14444 ns, clk_host to vid_data[4]; 14 of 20 endpoints miss
    pass  output_hold/func/fast_1p32V_m40C     0.18775 ns, clk_host to vid_data[7]
    pass  output_setup/shift/slow_1p08V_125C   1.5685 ns, ... to scan_out
    pass  output_hold/shift/slow_1p08V_125C    7.2366 ns, u_core.u_reg_file.crc_count[13] to scan_out[1]
    pass  output_setup/shift/typ_1p20V_25C     4.1835 ns, u_core.u_spi_slave.shift_out[31] to spi_miso
    pass  output_hold/shift/typ_1p20V_25C      4.2578 ns, ... to scan_out[1]
    pass  output_setup/shift/fast_1p32V_m40C   5.382 ns, ... to spi_miso
    pass  output_hold/shift/fast_1p32V_m40C    2.7939 ns, ... to scan_out[1]

The older levels were not run again. Their layouts and limits have not changed since their
release runs, whose reports list exactly these four items as failing.
