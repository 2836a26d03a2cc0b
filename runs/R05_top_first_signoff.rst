R05 First sign-off of the top
=============================

Commit 230221e, the top laid out around the R04 engine, ``signoff run
signoff/segment_finder.toml -j 12``. The run was stopped after 35 minutes in
the DRC deck, because LVS had already shown that the GDS held the SRAMs in
the wrong place, which made the DRC result worthless.

::

    FAIL  structure    4 of 6 items passed
            fail constant_output: 9 constant outputs not listed: ahb_hrdata[16], ...
            fail unread_input: 30 unread inputs not listed: ahb_haddr[0], ahb_haddr[1], ahb_hsize[0], ...
    FAIL  crossings    1 of 2 items passed
            fail unlisted/func: 20 crossings with no [[crossing]] entry: rst_n (asynchronous)
            to u_reset_sync.stages[1] (clk), u_ahb_slave.stop (fabric_clk) to
            u_stop_control.u_stop_sync.first_stage (clk), ...
    FAIL  antenna      0 of 1 items passed
            fail nets: 6 nets break an antenna rule: _05799_ on met4 at u_reset_sync.stages[0]/D
            (ratio 4822.50, at most 2773.88), net1537 on met4 at antload2/A (ratio 3266.20, ...)
    FAIL  electrical   13 of 19 items passed
            fail slew/func/ss_100C_1v60: 104 pins over; worst u_vote0.u_bank.u_sram/addr1[2]
            1.392 ns (at most 0.04)
    FAIL  equiv        5 of 6 items passed
            fail macros: 8 of 1004 macro inputs differ from the synthesised netlist: u_engine3/scan_in[0], ...
    FAIL  lvs          1 of 3 items passed
            fail gds/cells: 12 cells differ between the GDS and the database: u_table_a.u_sram
            (sky130_sram_1kbyte_1rw1r_8x1024_8) is not at (233.17, 702.17) in the GDS, ...
    FAIL  rtl          4 of 7 items passed
            fail sync/ahb_hresetn: the design's JSON says "sync": true, but ahb_hresetn resets
            registers only asynchronously
    PASS  slack        48 of 48 items passed
    PASS  clocks       16 of 16 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed

Passed besides: lock, size, design, grid, bench, placement, parasitics,
corners, gatesim, constrained, exceptions, sdc, coverage, macros, power,
routing. Not reached: drc, levels, record.

Diagnosis and fixes:

- The GDS merge read the flow's LEF copies of the memories, and KLayout then
  placed every flipped SRAM one macro height off (``m0`` at the DEF's
  origin instead of origin plus height). The merge now reads the kit's LEF.
- The six antenna nets ended on the router's load gates or on a tie net;
  sign-off's checker did not credit the load gates. Repair now uses diodes.
- The crossings are the ones the plan has: the stop bit and its
  acknowledge, the Gray drop count, and the reset synchronizer. They are
  listed with their schemes.
- The constant read-data bits and the undecoded AHB inputs follow from the
  interface and are listed under [[allow]] with the reason.
- The SRAM inputs' 0.04 ns limit is met by no cell; the pins are listed
  under [[timing.macro_pin]] and held to the SDC's 1.5 ns.
- The engines' scan inputs are stitched after synthesis and are now held
  at 0 for the equivalence checks; the undecided vote-unit registers of the
  rtl check came with those differences.

Own checks on the same netlists: every scan chain shifts (engine 2152 and
2151 flops, top chains of 73 to 4,303 flops through the engines), no
control output is unknown after reset at RTL or gate level, and the bus
latency simulation gives 1 to 4 cycles to the stations, 4 to 1 cycles to
the pins and 90 cycles end to end at all four engines. Flat timing with
each level's routed parasitics:

::

    mode   corner         setup flat  setup top difference  hold flat   hold top
    func   ss_100C_1v60        0.255      0.516     -0.261      0.233      0.233
    func   ff_n40C_1v95        4.947      4.902      0.045      0.054      0.054
    shift  ss_100C_1v60       -1.534      0.279     -1.813      0.233      0.233
    shift  ff_n40C_1v95        6.974      7.683     -0.709      0.054      0.054

The shift miss is rst_n in test mode, which drives the engines' flops
directly: its input delay counted from the registers' mean clock arrival
(7.9 ns), which the top's own run cannot see since it stops at the engines'
pins. The input delay of rst_n now counts from the clock source.
