Integration notes
=================

These notes are for the board and system engineers who put Kalgoorlie-TWRX behind a down-converter and dual ADC, and for the host software that drives it over the register ring. Ports, registers and record fields are defined in the document *Interface*.

Pads and supplies
-----------------

The die has 60 pads, 15 a side: 28 signal pads, six VDD/VSS pairs for the 1.2 V core and 20 IOVDD/IOVSS pads for the 3.3 V I/O ring. The ADC bus is on the west side, ``clk``, ``rst_n`` and ``pps`` in the middle of the south side, the register ring and ``scan_out`` on the east side, and ``test_mode``, ``scan_en``, ``bist_en`` and ``scan_in`` on the north side. The pad order is in the floorplan script and in the document *Kalgoorlie-TWRX specification*. The core supply enters only on the west and south sides and on the west half of the north and the south half of the east side; the three pads of the north and east sides nearest the process monitor's corner are I/O supplies.

``ring_sdo`` and ``ring_irq`` use the 4 mA pad and ``scan_out`` the 16 mA pad. The timing assumes a load of 8 pF on ``ring_sdo`` and ``ring_irq`` and 12 pF on ``scan_out`` (a tester channel), and inputs driven by a source at least as strong as the kit's ``sg13g2_buf_8``.

Clocks
------

``clk`` must be three times the ADC sample rate and derived from the ADC's reference, so that no sample is lost in the long term. The FIFO absorbs phase wander of several nanoseconds, but a frequency offset overflows it (about one sample in 10,000 at an offset of 0.01%), and each overflow clears ``TIME_VALID``. ``adc_clk`` is forwarded by the ADC with I valid after the rising edge and Q after the falling edge, within 5 ns. ``ring_clk`` may be any frequency up to 10 MHz and may stop between frames only after the answer of the last frame has been loaded (four running cycles).

Power-up and reset
------------------

Hold ``rst_n`` low for at least two periods of the slowest running clock, with ``test_mode``, ``scan_en`` and ``bist_en`` low. After release the ring answers within two ring cycles; ``RING_STATUS`` shows when each domain is out of reset. The SRAM contents are undefined after power-up.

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

A ring access takes one frame of 64 bits plus a gap of at least four cycles, so at 10 MHz one 64-bit result word (two accesses) takes 13.6 us and a record 54.4 us. The ring therefore carries about 18,000 records a second. Nine stations with 1 ms periods make 9,000; periods below about 0.5 ms on all nine stations fill the buffer faster than the ring empties it, and the records that do not fit are counted in ``RESULT_DROPPED``. Each device in a longer chain adds 64 cycles to every frame.

Memory BIST
-----------

In production test, raise ``bist_en`` with ``test_mode`` and ``scan_en`` low and a running ``clk``. After about 5,200 core cycles (43 us at 120 MHz) ``scan_out[0]`` rises; ``scan_out[1]`` high means a failure, and ``BIST.SRAM_FAIL`` tells which SRAM. In the field, a ``BIST.START`` write runs the same test once every station is disabled.

Scan
----

With ``test_mode`` high, both clock muxes pass ``clk`` and every reset follows ``rst_n``. The four chains shift at up to 20 MHz with ``scan_en`` high, from ``scan_in`` on the north side to ``scan_out`` on the east side.
