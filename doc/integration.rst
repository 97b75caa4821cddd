Integration notes
=================

Kalgoorlie-TWRX is a 2,841.92 um square die in IHP SG13G2 with a ring of 60 pads around a 120 MHz core. These notes are for the board and system engineers who put it behind a down-converter and dual ADC, for the test engineers, and for the host software that drives it over the register ring. Ports, registers and record fields are defined in the document *Interface*.

The die is not signed off. These notes are those of release 1.0, which rests on signoff-25: a ``make signoff`` of 6960dfa in a fresh clone, which made the ECO stage, the GDS and the sign-off run again and ends in SIGNOFF OPEN with only the routing item open. The release run (``signoff run --release``, release-25) ends in SIGNOFF FAIL on that item alone. The figures below are those of eco-24, the routed die of the frozen RTL with the band-trunk clock tree (route-24) after six ECO rounds, sealed and filled, and each names the run that gave it. The RTL on the main line has since had five repairs at the ports (the document *Interface*, sections *Outcomes where requests meet*, *Time tags*, *Stations* and *Memory BIST*), and its layout is a new one, patch-33, whose whole sign-off run (signoff-33) also ends in SIGNOFF OPEN with only the routing item open; its figures are in the README, and these notes keep release 1.0's until the next release. The misses are listed under *Open items*.

Pads and bonding
----------------

The die has 15 pads a side: 28 signal pads, six VDD/VSS pairs for the core and 20 IOVDD/IOVSS pads for the I/O ring. The ADC bus is on the west side, ``clk``, ``rst_n`` and ``pps`` in the middle of the south side, the register ring and ``scan_out`` on the east side, and ``test_mode``, ``scan_en``, ``bist_en`` and ``scan_in`` on the north side.

The pad list (``doc/pad_list.csv``) gives every pad with its number, side, order on the side, name, function, pad cell, bond pad centre in die coordinates, and for signals the direction and drive. It is written from the routed database by ``make pad-list`` (``scripts/pad_list.tcl``), which also holds the layout to the pad table of the document *Kalgoorlie-TWRX specification* (section *Floorplan*) and fails on any difference in count, side, order, name or function. The committed list was made from eco-24's database and matches the table. Its bad case (``make pad-list-bad``) trades ``scan_out[3]`` with the IOVDD pad above it and must fail.

Pads are numbered counter-clockwise from the north end of the west side, as a package's pins are counted from pin 1 at its top left. The order on a side runs in the direction of the specification's pad table, so on the west and north sides it counts against the numbers.

.. list-table::
   :header-rows: 1

   * - side
     - numbers
     - order on the side
     - signal pads (number)
   * - west
     - 1 to 15, north to south
     - south to north
     - ``adc_data[7:4]`` (4 to 7), ``adc_clk`` (8), ``adc_data[3:0]`` (9 to 12)
   * - south
     - 16 to 30, west to east
     - west to east
     - ``rst_n`` (22), ``clk`` (23), ``pps`` (24)
   * - east
     - 31 to 45, south to north
     - south to north
     - ``ring_clk`` (34), ``ring_frame`` (35), ``ring_sdi`` (36), ``ring_sdo`` (37), ``ring_irq`` (38), ``scan_out[0:3]`` (39 to 42)
   * - north
     - 46 to 60, east to west
     - west to east
     - ``scan_in[3:0]`` (49 to 52), ``bist_en`` (53), ``scan_en`` (54), ``test_mode`` (55)

The bond pads are 70 x 70 um (``bondpad_70x70``), with their pins on TopMetal2. Each sits between the seal ring and its pad cell, with its centre 105 um in from the die edge, and the centres along a side lie at a pitch of 146 to 147 um, from 393 um to 2,449 um from the die's corner. The pad cells are 80 um wide and 180 um deep, and each side's 2,201.92 um between the corner cells is shared evenly by its 15 pads, placed on whole microns, which is where the 1 um difference in pitch comes from. The bond pad figures are those of the pad list on eco-24.

Inputs use ``sg13g2_IOPadIn``. ``ring_sdo`` and ``ring_irq`` use the 4 mA pad (``sg13g2_IOPadOut4mA``) and ``scan_out`` the 16 mA pad (``sg13g2_IOPadOut16mA``). The timing assumes a load of 8 pF on ``ring_sdo`` and ``ring_irq`` and 12 pF on ``scan_out`` (a tester channel), and inputs driven by a source at least as strong as the kit's ``sg13g2_buf_8``.

Supplies
--------

.. list-table::
   :header-rows: 1

   * - rail
     - use
     - pads (number)
   * - VDD
     - core, 1.2 V
     - 3, 14, 18, 27, 32, 58
   * - VSS
     - core ground
     - 2, 13, 19, 28, 33, 57
   * - IOVDD
     - I/O ring, 3.3 V
     - 1, 16, 20, 26, 30, 43, 45, 47, 56, 60
   * - IOVSS
     - I/O ground
     - 15, 17, 21, 25, 29, 31, 44, 46, 48, 59

The core supply enters as six adjacent VDD/VSS pairs, two each on the west and south sides, one on the west half of the north side and one on the south half of the east side. No core supply pad lies on the north half of the east side or the east half of the north side, next to the process monitor's corner, and the three pads of those sides nearest the corner are I/O supplies, so no signal has to run round the keep-out. The core ring and grid are fed only through the bond pads of the twelve core supply pads, and the drop check feeds them there too, so every one of them must be bonded for the drop figures below to hold. The north-east corner of the core is the far corner for static drop.

Timing is judged with VDD at 1.08 V and 1.32 V and IOVDD at 3.0 V and 3.6 V, the slow and fast corners.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - pad
     - frequency
     - modes
     - source
   * - ``clk``
     - 23
     - 120 MHz (8.333 ns)
     - func, bist
     - three times the ADC sample rate, from the ADC's reference
   * - ``clk``
     - 23
     - 20 MHz (50 ns)
     - shift (and capture)
     - the tester
   * - ``adc_clk``
     - 8
     - 40 MHz (25 ns)
     - func, bist
     - forwarded by the ADC, asynchronous to ``clk``
   * - ``ring_clk``
     - 34
     - up to 10 MHz (100 ns)
     - func, bist
     - the host, asynchronous to ``clk``

``clk`` must be three times the ADC sample rate and derived from the ADC's reference, so that no sample is lost in the long term. The FIFO absorbs phase wander of several nanoseconds, but a frequency offset overflows it (about one sample in 10,000 at an offset of 0.01%), and each overflow clears ``TIME_VALID``. The ADC drives Q after each rising edge of ``adc_clk`` and I after each falling edge, so that the die takes I on the rising edge and Q on the falling edge. ``ring_clk`` may be any frequency up to 10 MHz and may stop between frames only after the answer of the last frame has been loaded (four running cycles).

The timing allows every clock 0.25 ns of uncertainty for setup and 0.05 ns for hold, which must cover the board clocks' jitter. The budgets at the pins are those of the mode constraints:

.. list-table::
   :header-rows: 1

   * - ports
     - modes
     - budget at the pin
   * - ``adc_data[7:0]``
     - func, bist
     - change 0 to 5 ns after each edge of ``adc_clk`` and hold until the next edge
   * - ``ring_frame``, ``ring_sdi``
     - func, bist
     - change 0 to 40 ns after the rising edge of ``ring_clk``
   * - ``ring_sdo``, ``ring_irq``
     - func, bist
     - valid 50 ns before the next rising edge of ``ring_clk``, held 0 ns after it, into 8 pF
   * - ``scan_in[3:0]``
     - func, bist
     - 0 to 1.667 ns after the rising edge of ``clk`` (a fifth of its period)
   * - ``scan_in[3:0]``, ``scan_en``, ``adc_data``, ``ring_frame``, ``ring_sdi``
     - shift
     - driven 0 to 10 ns after the rising edge of ``clk``
   * - ``scan_out[3:0]``, ``ring_sdo``, ``ring_irq``
     - shift
     - strobed 10 ns before the next rising edge of ``clk``
   * - ``scan_out[3:0]`` (func), ``scan_out[1:0]`` (bist)
     - func, bist
     - levels, at most 40 ns from the register that sets them to the pin
   * - ``rst_n``, ``pps``
     - all
     - asynchronous, into synchronizers
   * - ``test_mode``, ``bist_en``
     - all
     - static within a mode

In shift the ADC and ring pins are timed against ``clk``, since both clock muxes pass it, and never against their own clocks.

Power-up and reset
------------------

Both supplies must be up and the clocks running before ``rst_n`` is released. A typical order:

#. Apply VDD and IOVDD with ``rst_n``, ``test_mode``, ``scan_en`` and ``bist_en`` held low.
#. Start ``clk``, ``adc_clk`` and ``ring_clk``.
#. Hold ``rst_n`` low for at least two periods of the slowest running clock (200 ns with ``ring_clk`` at 10 MHz), then release it.
#. Read ``RING_STATUS`` until ``CORE_IN_RESET`` and ``SAMPLE_IN_RESET`` are 0.

``rst_n`` asserts asynchronously and is released through a two-stage synchronizer in each clock domain. After release the ring answers within two ring cycles. The SRAM contents are undefined after power-up. The soft resets in ``RING_CONTROL`` reset the core or the sample domain alone (*Interface*, *Clock domains and resets*). In functional operation ``test_mode``, ``scan_en`` and ``bist_en`` must stay low.

Host procedure
--------------

A typical session:

#. Read ``RING_ID`` and check ``RING_STATUS``.
#. Write ``LOOP_GAINS`` and ``SLIP_THRESHOLD``.
#. For each station, load its code through ``CODE_ADDRESS``, ``CODE_DATA_LOW`` and ``CODE_DATA_HIGH``, then write its station registers (``CARRIER_FREQ``, ``CODE_FREQ``, ``CODE_START``, ``CODE_LENGTH``, ``PERIOD``, ``CYCLES_PER_CHIP``).
#. Write ``CONTROL`` with the stations' enable bits, their ``LOOP_CLOSED`` bits and ``START_ON_MARK``, then ``SECONDS`` with the number of the next second.
#. Read records whenever ``ring_irq`` is high: ``RESULT_LOW`` then ``RESULT_HIGH`` for each of the four words.

Station registers can only be written while the station is disabled, and a code word only while its context is disabled. After any core reset, sample reset or FIFO overflow, ``TIME_VALID`` is 0 until the next marked sample, and the host must write ``SECONDS`` again. After a core reset or BIST the codes must be loaded again.

Throughput of the ring
~~~~~~~~~~~~~~~~~~~~~~

A ring access takes one frame of 64 bits plus a gap of at least four cycles, so at 10 MHz one 64-bit result word (two accesses) takes 13.6 us and a record 54.4 us. The ring therefore carries about 18,000 records a second. Nine stations with 1 ms periods make 9,000. Periods below about 0.5 ms on all nine stations fill the buffer faster than the ring empties it, and the records that do not fit are counted in ``RESULT_DROPPED``. Each device in a longer chain adds 64 cycles to every frame.

Test modes
----------

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - ``bist_en``
     - ``clk``
   * - functional
     - 0
     - 0
     - 0
     - 120 MHz
   * - scan shift
     - 1
     - 1
     - 0
     - up to 20 MHz
   * - scan capture
     - 1
     - 0
     - 0
     - up to 20 MHz
   * - memory BIST
     - 0
     - 0
     - 1
     - 120 MHz

Scan
~~~~

With ``test_mode`` high, both clock muxes pass ``clk``, so every register of the die shifts and captures on one clock, and every reset follows ``rst_n``. The four chains run from ``scan_in`` on the north side to ``scan_out`` on the east side and hold 3,634 flops each (``make scan-sim`` on eco-24's final netlist), so a load takes 3,634 shift cycles, 182 us at 20 MHz. Capture is a ``clk`` pulse with ``scan_en`` low. Its paths between the core, ADC and ring trees are timed at the shift period only, so capture too runs at 20 MHz at most.

Memory BIST
~~~~~~~~~~~

In production test, raise ``bist_en`` with ``test_mode`` and ``scan_en`` low and a running ``clk``. BIST runs March C− on all seven SRAMs at the core clock, and ``scan_out[0]`` rises as BIST done after the number of cycles given in *Interface*, *Memory BIST* (about 43 us at 120 MHz). While ``bist_en`` is high, ``scan_out[0]`` is done and ``scan_out[1]`` is fail, and both hold until ``bist_en`` falls. They are levels rather than clocked outputs, and the tester reads fail once done has risen. ``BIST.SRAM_FAIL`` tells which SRAM failed. In the field, a ``BIST.START`` write runs the same test once every station is disabled. BIST passes on all seven SRAMs in the final-netlist simulation of signoff-25.

Keep-out for the process monitor
--------------------------------

A 400 x 400 um square in the north-east corner of the core is kept for the test group's process and temperature monitor. On eco-24 it runs from x = 2,086.40 to 2,486.40 um and y = 2,087.24 to 2,487.24 um in die coordinates (the keep-out that the GDS step reads from the database). It holds no cells, SRAMs or rows, and Metal1 to Metal5 are blocked for routing and left free of fill, so those five layers stay empty for the monitor. TopMetal1 and TopMetal2 are not free. The core grid's stripes (6 um TopMetal1 at a 30 um pitch, 10 um TopMetal2 at a 60 um pitch) run across it, so that the monitor can take VDD and VSS from them later, and top-metal fill is drawn between them. The front-end fill (Activ and GatPoly) keeps 1.5 um clear of the keep-out.

Measured power, drop and current density
----------------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - measured
     - target
     - run
   * - power on the power-virus window
     - 127.2 mW, of which 67.2 mW (53%) in the clock tree and 0.20 mW in the SRAMs
     -
     - signoff-25 power, on eco-24
   * - static drop at 1.25 times that power, VDD
     - 8.44 mV, at (1410.5, 1462.4) um
     - 24 mV
     - signoff-25 ir, on eco-24
   * - static rise at 1.25 times that power, VSS
     - 6.25 mV, at (1427.0, 2154.6) um
     - 24 mV
     - signoff-25 ir, on eco-24
   * - DC current density at 1.25 times that power
     - at most 28.5% of 70% of the limit (20% of the limit) on Metal1, every other layer under 25% of 70%
     - under 70% of the limit
     - ``make current-density`` on signoff-25's currents
   * - drop at the clock cells at 1.25 times that power
     - up to 14.68 mV
     -
     - ``make derated-timing`` on signoff-25
   * - clock insertion from the ``clk`` pad
     - at most 2.731 ns (slow)
     - 3.5 ns
     - ``make clock-report`` on signoff-25
   * - core skew
     - 0.467 ns at slow, 0.278 ns typical, 0.187 ns fast
     - 0.6 ns
     - ``make clock-report`` on signoff-25

The drop check runs at the virus run's own power, 6.75 mV on VDD and 5.00 mV on VSS, and a static drop scales with current, so the map in runs/pictures (``make picture-ir``) shows it at 1.25 times that power against the 24 mV limit. The worst VDD point lies in the middle channel at the middle band's tap, beside the register tree's first buffer there (``clkbuf_0_clk_band1_tap_regs``), and the worst VSS point in the same channel at the top band's tap height. The SRAM share is that of the kit's SRAM power tables, which give under 0.2 pJ for a clock edge. Note that the power is that of the testbench's virus workload, which keeps every context, SRAM and the loop engine at its highest rate.

Timing
------

Setup, hold, recovery and removal are met in the functional, scan shift and BIST modes at every corner on sign-off's extracted parasitics (signoff-25): setup +0.166 ns at the slow corner and hold +0.082 ns at the fast one. With every clock buffer and clock gate derated by its own static drop at 1.25 times the virus power, setup keeps +0.165 ns and hold +0.081 ns (``make derated-timing``). No pin is over its slew, load or fanout limit, and no clock pin is over 150 ps at the typical corner.

Open items
----------

This item stands open against eco-24, the layout of signoff-25 and of the release run release-25.

.. list-table::
   :header-rows: 1

   * - item
     - figure on eco-24
     - target
   * - signals on Metal1 to Metal5
     - no signal or clock wire or via above Metal5 on 100,194 nets (``make signal-layers`` on signoff-25), but the 28 signal ports are the bond pads on TopMetal2, which sign-off's top_layer item counts
     - no signal above Metal5

It is a limit that counts the bond pads as signal wiring, and the layout meets the specification's rule itself. The item was run again with signoff 1.6d on eco-24 (routing-25) and reported the same 28 ports. Release 1.0 rests on signoff-25; its ``--release`` run (release-25) ends in SIGNOFF FAIL on this item alone, since a release run allows no open item, so the die is not signed off by the sign-off command.
