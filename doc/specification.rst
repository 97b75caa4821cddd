Kalgoorlie-TWRX specification
=============================

Kalgoorlie-TWRX is the whole die of a two-way satellite time-transfer receive demodulator in IHP SG13G2. It takes 8-bit complex baseband samples at 40 MS/s from an external dual ADC, tracks up to nine stations on one transponder channel in three correlator lanes, closes their carrier and code loops in one shared loop engine, and keeps time-tagged results that a host reads over a daisy-chained register ring. The ports, registers and record format are in the document *Interface*; this document says how the die is built and gives every rule and number that the reference model and the testbench need.

The die is one flat level, ``twrx_chip``, with the pad ring and ``twrx_core`` inside.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - period
     - modes
   * - ``clk``
     - ``clk``
     - 8.333 ns
     - func, bist
   * - ``clk``
     - ``clk``
     - 50 ns
     - shift
   * - ``adc_clk``
     - ``adc_clk``
     - 25 ns
     - func
   * - ``ring_clk``
     - ``ring_clk``
     - 100 ns
     - func, bist

The core clock is three times the sample rate and comes from the ADC's reference, so on average exactly one sample arrives every three core cycles. The three modes are ``func`` (all test pins 0), ``shift`` (``test_mode`` and ``scan_en`` 1) and ``bist`` (``bist_en`` 1). With ``test_mode`` 1 a clock mux in each of the ADC and ring clock paths selects ``clk``, so every register of the die shifts and captures on one clock, and each reset synchronizer passes ``rst_n`` straight through so that the tester controls resets.

Resets
~~~~~~

``rst_n`` asserts asynchronously and is released by one reset synchronizer per domain (``twrx_reset_sync``, two stages). The core domain reset is ``rst_n`` and not ``RING_CONTROL.CORE_RESET``, the sample domain reset ``rst_n`` and not ``RING_CONTROL.SAMPLE_RESET``. The ring domain is reset by ``rst_n`` alone. ``RING_STATUS`` reads each domain's synchronized reset back into the ring domain through a two-flop synchronizer.

The sample FIFO has its own pair of reset synchronizers. Its reset request is the core domain reset or the sample domain reset, so a reset of either side clears both pointers and both pointer synchronizer chains. The write side is released by its ``adc_clk`` synchronizer, the read side by its ``clk`` synchronizer. The write side takes no sample until it has seen the read side out of reset, and the read side treats the FIFO as empty until it has seen the write side out of reset, each through a two-flop synchronizer. Neither side therefore compares a cleared pointer with a live one, and no stale sample is replayed.

The core side of the ring handshake ignores a request until it has seen the request low after its own reset, so an access that was in flight when the core reset came is never replayed.

Data flow
---------

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - instance
     - job
   * - pad ring
     - ``twrx_chip``
     - top
     - pads, with ``twrx_core`` as ``u_core``
   * - ADC capture
     - ``twrx_adc_if``
     - ``u_adc``
     - DDR capture, 1PPS mark, the sample FIFO, the sample slot
   * - time base
     - ``twrx_pps``
     - ``u_pps``
     - second count and sample index, ``TIME_VALID``
   * - lane (x3)
     - ``twrx_lane``
     - ``u_lane0`` to ``u_lane2``
     - three station contexts, one code SRAM
   * - loop engine
     - ``twrx_loop_engine``
     - ``u_engine``
     - discriminators, loop filters, unwrapping, integer cycles, slip check, three history SRAMs
   * - result buffer
     - ``twrx_result_buffer``
     - ``u_result``
     - the 256x64 result SRAM and its pointers
   * - register ring
     - ``twrx_ring_if``
     - ``u_ring``
     - ring shift register, ring registers, handshake to the core
   * - registers
     - ``twrx_regs``
     - ``u_regs``
     - core registers and station configuration
   * - memory BIST
     - ``twrx_bist``
     - ``u_bist``
     - March C− sequencer, with a collar in each SRAM wrapper

SRAMs, clock gates, clock muxes, synchronizers and reset synchronizers sit behind wrappers: ``twrx_sram_512x64`` and ``twrx_sram_256x64`` (each with its macro as ``u_macro``, its BIST collar and its read-data register), ``twrx_clock_gate`` (an ``sg13g2_slgcp_1`` as ``u_gate``), ``twrx_clock_mux`` (an ``sg13g2_mux2_2`` as ``u_mux``), ``twrx_sync`` and ``twrx_reset_sync``.

Sample capture
~~~~~~~~~~~~~~

``adc_data`` is taken into an I register on the rising edge of ``adc_clk`` and into a Q register on the falling edge. At the next rising edge the pair is written into the FIFO with two flags, as an 18-bit entry ``{gap, mark, i[7:0], q[7:0]}``. The FIFO has eight entries, Gray-coded pointers and two-flop pointer synchronizers. When it is full a sample is dropped, and the next sample written carries ``gap`` 1. A pending mark also moves to the next sample written.

Sample slot
~~~~~~~~~~~

The core divides time into slots of three cycles, with phases 0, 1 and 2, counted by a free-running counter that a core reset sets to phase 0. At phase 0 the slot takes one entry from the FIFO if it is not empty; otherwise the whole slot is idle. The entry is broadcast to the three lanes and the time base for the whole slot. Phase *c* of a slot belongs to context *c* of every lane.

An idle slot stops only the updates that a sample drives: NCO phases, chip shifts, accumulators, integration counts and the time base. Code-word capture and NCO words from the engine still take place in their context's phase, with the clock gate enabled for them.

Time base
~~~~~~~~~

For every slot with a sample, the time base advances: at a marked sample the second count increments (or takes the value written to ``SECONDS``) and the sample index is 0; otherwise the sample index increments. Each sample thus carries a tag (seconds, index, ``TIME_VALID``) that does not depend on FIFO latency or on where phase 0 falls. ``TIME_VALID`` clears on a core reset, on a sample with ``gap`` 1, and while the read side of the FIFO sees the write side in reset; it sets at the next marked sample.

The 1PPS synchronizer and the register that finds its rising edge both reset to 1. A sample domain reset released while ``pps`` is high therefore makes no mark, and the first mark after it needs ``pps`` low and then high again.

Lane
~~~~

Each lane serves three contexts with one pipelined datapath. ``NUM_CORRELATORS`` (*N*, 4 to 6, default 4) sets the number of complex correlators per context. The taps are half a chip apart: tap *k* (0 to *N* − 1) lies (*E* − *k*)/2 chips ahead of the prompt, where *E* = ⌊(*N* − 1)/2⌋ is the prompt's tap. Tap *E* − 1 is early and tap *E* + 1 is late.

A context's state, for each sample *m* that it takes, is updated as follows. All arithmetic wraps at the stated width.

1. Carrier. The carrier phase is a 48-bit accumulator θ (16 bits of cycles above 32 bits of fraction). Its bits 31:26 index a 64-entry table, cos(*i*) = round(31·cos(2π·*i*/64)) and sin(*i*) = round(31·sin(2π·*i*/64)).
2. Mixer. ``mi = (I·cos + Q·sin + 64) >>> 7`` and ``mq = (Q·cos − I·sin + 64) >>> 7``, where ``>>>`` is an arithmetic shift. The division by 128 keeps a full-length integration inside the accumulators: \|I·cos + Q·sin\| ≤ 128·44, so \|mi\| ≤ 44, and 44 × 163,840 = 7,208,960 < 2\ :sup:`23`.
3. Correlators. For each tap *k*, the 24-bit accumulators take ``acc_i[k] += w[k] ? −mi : mi`` and ``acc_q[k] += w[k] ? −mq : mq``, where ``w`` is the context's chip window.
4. Dump. The integration count increments; when it reaches ``PERIOD`` the accumulators (including sample *m*) are copied to the dump registers together with the state after step 6 and the tag of sample *m*, and the accumulators and the count restart at 0. If the previous dump has not been taken by the engine yet, the new dump is dropped instead and the context's overrun flag is set; the flag goes out with the next dump that is taken and is then cleared.
5. Carrier NCO. θ += sign-extended ``f_carrier``.
6. Code NCO. The code state is a chip index *j* (14 bits, 0 to *L* − 1) and a 32-bit fraction ϕ. ``{carry, ϕ} = ϕ + f_code``; a carry advances *j* by one, wrapping from *L* − 1 to 0. The prompt's half-chip position is *h* = 2·*j* + ϕ[31]. When ϕ[31] changes (a half-chip tick), the window shifts toward later taps, ``w[k] = w[k − 1]`` for *k* ≥ 1, and ``w[0]`` takes the chip at the new lead position: chip ⌊(*h* + *E*)/2⌋ mod *L*, taking *h* after the tick and counting the wrap of *j* at *L* in half-chips (2·*L*).

At enable: θ = 0, ``f_carrier`` = ``CARRIER_FREQ``, *j* = ``CODE_START``, ϕ = 0, ``f_code`` = ``CODE_FREQ``, ``w`` = 0, accumulators and count 0. The window therefore holds zeros until its taps have been filled by ticks, which takes at most *N* half-chips.

A context's state registers are clocked through their own clock gate, enabled only in that context's phase (and the matching phases further down the pipeline), only while the station is enabled, and only for updates that are due. Every state loop (NCO add, accumulator add, chip shift) closes within one cycle, and the context's next update comes exactly three cycles later.

Code SRAM
~~~~~~~~~

Each lane has one 512x64 code SRAM. A context keeps its current word and a prefetched next word, and asks for a read when it takes the next word into use. The lane issues context *c*'s read so that the word is in the SRAM read-data register exactly during phase *c* of a later slot, and the context takes it at the end of that phase. Each context thus has its own read cycle, and two contexts that cross a word boundary in the same slot never take each other's word. A host code write uses the read cycle of the context that owns the word. At enable the context fetches its first two words, and the lane does not start it until they are in.

SRAM read data
~~~~~~~~~~~~~~

The slow-corner clock to output is about 6.5 ns for the 512x64 and 5.3 ns for the 256x64, against 8.333 ns. After 5% OCV, 0.25 ns uncertainty and a scan flop's setup, about 0.7 ns is left for wire and skew. So ``A_DOUT`` of every SRAM goes straight into a register in its wrapper, beside the macro, and every consumer works from that register. A read requested in cycle *t* (inputs at the edge that ends *t*) has its data in the wrapper's register in cycle *t* + 2. The register changes only after a read. Each SRAM's clock pin must arrive no later than the clock of its read-data register.

Dumps and the dump bus
~~~~~~~~~~~~~~~~~~~~~~

The dump registers of all nine contexts stay in the lanes. A lane raises ``dump_pending[c]`` while context *c* holds a dump that the engine has not taken. When the engine takes it, the lane sends *N* + 3 words of 48 bits on its dump bus, one per cycle:

.. list-table::
   :header-rows: 1

   * - word
     - content
   * - 0
     - prompt, ``{acc_i[23:0], acc_q[23:0]}``
   * - 1 to *N* − 1
     - the other taps in order of *k*, skipping the prompt
   * - *N*
     - θ at the end of the dump, bits 47:0
   * - *N* + 1
     - ``{2'b0, j[13:0], ϕ[31:0]}`` at the end of the dump
   * - *N* + 2
     - ``{time_valid, overrun, seconds[19:0], index[25:0]}`` of the dump's last sample

Loop engine
~~~~~~~~~~~

A round-robin arbiter picks one pending station at a time, starting after the last one served. A service takes at most 42 cycles, so nine services fit within the shortest period of 128 samples (384 cycles) and a dump is never overrun with legal settings. Per station the engine keeps the carrier and code loop integrators, the unwrapped carrier and code phases, the history write pointer, the fill count and the running sum.

Carrier path. The prompt (*I*\ :sub:`p`, *Q*\ :sub:`p`) is folded into the right half plane (negated when *I*\ :sub:`p` < 0), which makes the discriminator insensitive to data sign flips. Twelve CORDIC vectoring iterations, two per cycle, on 27-bit signed *x*, *y* with *z* = 0 give the discriminator *e* in 2\ :sup:`-16` cycles: for *i* = 0 to 11, if *y* ≥ 0 then ``x, y, z = x + (y >>> i), y − (x >>> i), z + A[i]``, else ``x, y, z = x − (y >>> i), y + (x >>> i), z − A[i]``, with A[*i*] = round(2\ :sup:`16`·atan(2\ :sup:`−i`)/2π) = 8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5. Every iteration wraps *x* and *y* at 27 bits. *z* stays within ±18,177, the sum of the angles, so it needs no wrap and goes into the record's 16-bit field as it is. The loop filter is ``err = sext32(e) << 16``, ``carrier_int += err >>> CARRIER_KI``, ``carrier_word = carrier_int + (err >>> CARRIER_KP)``, with ``carrier_int`` loaded from ``CARRIER_FREQ`` at enable.

Code path. ``mag(i, q) = max(|i|, |q|) + (min(|i|, |q|) >> 1)``, ``d = mag(early) − mag(late)`` (27-bit signed), ``code_int += sext32(d) >>> CODE_KI``, ``code_word = code_int + (sext32(d) >>> CODE_KP)``, with ``code_int`` loaded from ``CODE_FREQ`` at enable.

Outer taps. The taps other than early, prompt and late (tap 3 at *N* = 4, taps 0 and 4 at *N* = 5) feed the record's ``OUTER`` field: the sum of their ``mag`` values, shifted right by 8 and saturated at ``0xFFFF``. It shows a widened or distorted correlation peak, which is how multipath appears.

NCO write. With ``LOOP_CLOSED`` 1 the engine writes ``carrier_word`` and ``code_word`` together to the station's context. The lane holds them and takes them in the context's next phase, sample or not. Without contention, and with no idle slot, the words are in force from the sixth sample after the dump's last sample: if the dump ends with sample *n*, samples *n* + 1 to *n* + 5 step with the old words and sample *n* + 6 and later with the new. The carrier loop latency, from the cycle that loads the dump registers to the cycle that loads the new carrier word, is then at most 15 cycles. The lane counts it for each context and shows it in ``LATENCY``. A code word of 2\ :sup:`31` or more, which only the loop can give, is used as it is, and the window still shifts at most once per sample.

Unwrapping. From the dump's θ, let *p* = θ[47:16] (cycles 16.16). At the first dump after enable the unwrapped carrier phase *U* (48 bits, 32.16) is ``sext48(p)``; afterwards ``U += sext48(p − p_prev)`` with the difference taken at 32 bits. From the code state, let *q* = ``{j, ϕ[31:16]}`` (chips 14.16). At the first dump the unwrapped code phase *V* (48 bits, 32.16) is *q*; afterwards ``δ = q − q_prev``, plus *L*·2\ :sup:`16` when negative, and ``V += δ``.

Integer cycles. The residual is ``r = U − (CYCLES_PER_CHIP × V)[47:0]`` (48 bits, signed 32.16), and the integer cycles are ``(r + 0x8000) >>> 16``, with the sum wrapped at 48 bits and the result taken at 32 bits.

Slip check. Station *s* of a lane keeps its last 128 residuals in the lane's history SRAM from word 128·(*s* mod 3), at the station's write pointer *w*, as ``sext64(r)``. Each epoch the engine reads the word at *w* (the oldest), writes the new residual there, and advances *w*. While the fill count is below 128 the running sum takes ``S += r``, the fill count increments, the record has ``FILLING`` 1 and ``SLIP`` 0, and the old word is not used (it may hold another track's residuals or BIST patterns). Once the fill count is 128, the mean is ``S >>> 7`` before this epoch, ``SLIP`` is ``|r − mean| > SLIP_THRESHOLD`` (64-bit), and ``S += r − old``. The fill count and the running sum are cleared together, by a core reset, by enabling the station and after BIST, so the mean after 128 epochs is that of the new track alone.

Record. Each service writes one record (*Interface*, *Result records*) to the result buffer. The record of a station that was disabled during its service is still written.

Result buffer
~~~~~~~~~~~~~

The result buffer takes a record as four words in four cycles. A host read and an engine write meet on the one port. The record's first word goes first, and the read then takes the next cycle ahead of the record's other three words, so a read waits at most one cycle and the record is in one cycle later. The engine holds the record's fields until its last word is in (an assertion checks this). The buffer keeps a write pointer and a read pointer in words, and ``RESULT_WAITING`` is their difference. Whether anything is waiting is judged in the cycle of the SRAM read and passed on with the read data, so the word returned and the pointer move of the following ``RESULT_HIGH`` always agree. A core reset and the end of BIST empty the buffer.

Register ring
~~~~~~~~~~~~~

The ring interface sits in the ring domain. At the end of a frame it decodes the request. Ring registers are answered at once. A core address is answered refused at once while the core is in reset; otherwise the ring interface holds the request stable, raises ``request`` (a four-phase handshake through two-flop synchronizers each way), and loads the answer into its shift register when the synchronized ``acknowledge`` rises, provided no frame has started. A core reset during the handshake ends it with a refused answer.

The four-edge gap is set by the acknowledge. Counting core cycles from the edge at which the synchronized request is first high, the core raises ``acknowledge`` three cycles later for a register access. A code write waits for its context's read cycle of the code SRAM and is acknowledged six to eight cycles later. A result read is acknowledged seven cycles later, or eight when it meets a record write. The request synchronizer adds up to two cycles before that, so ``acknowledge`` rises at most ten core cycles (83.3 ns) after the ring edge that ends the frame. The ring's first acknowledge stage therefore takes it at the second low edge (100 ns), the second stage at the third, and the answer is loaded at the fourth, ahead of the first edge of the next frame. An access that took one more ring period would miss the answer, which is why no core access may wait behind more than one cycle of another unit's traffic.

Memory BIST
~~~~~~~~~~~

The sequencer in ``twrx_bist`` broadcasts each March element over registered wires to the collars, and each collar generates its own addresses and data and compares the registered read data against expected data delayed to match. The SRAM datasheet forbids any access one cycle before and after ``A_BIST_EN`` changes, and its Liberty has no arc to show it, so entry and exit follow one sequence: every functional ``A_MEN`` is held low, one idle cycle passes, ``A_BIST_EN`` changes, and one more idle cycle passes. Every SRAM wrapper has an assertion that no ``A_MEN`` or ``A_BIST_MEN`` is high in the cycle before or after an ``A_BIST_EN`` edge. ``A_DLY`` is tied to 1 on every SRAM.

``bist_en`` is synchronized with a reset value of 1, so a core reset released while the pin is high starts no run. The ``scan_out`` multiplexers switch on the raw pin, two cycles ahead of the synchronizer, so the status they show is ``DONE`` and ``FAIL`` gated by a register that clears while the synchronized pin is low and sets when a run starts with it high. The old result of a previous run therefore never reaches the pins, while the ``BIST`` register keeps it until the next start.

Scan
~~~~

Every register is on one of four scan chains, whose lengths differ by at most one, stitched by placement after global placement. ``scan_in[3:0]`` enter on the north side and ``scan_out[3:0]`` leave on the east side. Clock gates take ``scan_en`` on their test enable. No chain ends on the first stage of a synchronizer.

Floorplan
---------

The die is square, with 15 pads a side in the order of the pad table below, a seal ring and fill. The core is square too, and its side follows from a starting utilization of 52%, counted as the synthesized cells (without ABC's buffers) plus the seven SRAMs, over the core less the 400 x 400 um keep-out. At RTL freeze (commit 864a420) the synthesis has 1,278,602 um2 of cells and the SRAMs take 993,795 um2, so

   core area = (1,278,602 + 993,795) / 0.52 + 400 x 400 = 4,529,994 um2,

a side of 2,128.4 um, rounded up to whole rows of 3.78 um: 2,131.92 um. Each side of the die adds the seal-ring offset and bond pad (140 um), the pad cells (180 um) and a band of 35 um for the core ring, so the die is 2,131.92 + 2 x 355 = 2,841.92 um square. The RTL is frozen at 864a420, and from there on the side stays 2,131.92 um. The floorplan script holds it and prints the starting utilization of each run's synthesized netlist, which is 52.1% for the RTL with the repairs of a2e36f2. An RTL change needs a reason from a report, a review or a failing test.

.. list-table::
   :header-rows: 1

   * - side
     - pads in order
   * - west, south to north
     - IOVSS, VDD, VSS, adc_data[0] to [3], adc_clk, adc_data[4] to [7], VDD, VSS, IOVDD
   * - south, west to east
     - IOVDD, IOVSS, VDD, VSS, IOVDD, IOVSS, rst_n, clk, pps, IOVSS, IOVDD, VDD, VSS, IOVSS, IOVDD
   * - east, south to north
     - IOVSS, VDD, VSS, ring_clk, ring_frame, ring_sdi, ring_sdo, ring_irq, scan_out[0] to [3], IOVDD, IOVSS, IOVDD
   * - north, west to east
     - IOVDD, IOVSS, VDD, VSS, IOVDD, test_mode, scan_en, bist_en, scan_in[0] to [3], IOVSS, IOVDD, IOVSS

The SRAMs are 784.48 um wide and have all their pins on one long edge, so they stand in three rows of two, flush with the core's west and east edges, with their pins facing north (orientation MX) into the logic that uses them. Row *k* holds lane *k*'s code SRAM on the west and its history SRAM on the east. What the core's width leaves between them, about 560 um, is a channel for the north-south buses; the channels of rows 1 and 2 carry soft placement blockages, so that the placer does not fill their mouths. Row 0 sits on the core's south edge, and the rows are spread so that the bands of logic between them are equal. The result SRAM lies along the north edge on the west, pins facing south. Lane *k*'s logic settles in the west half of the band above row *k*, next to its code SRAM, and the loop engine in the east half of the middle band. The keep-out in the core's north-east corner is a hard placement blockage and a routing blockage on Metal1 to Metal5, and the SRAMs have a 10 um halo.

Power grid
~~~~~~~~~~

The core ring is on TopMetal1 and TopMetal2, 10 um wide, and is fed only from the twelve core supply pads. One grid covers the whole core, the keep-out included, so that the process monitor can connect later: TopMetal1 stripes of 6 um at a 30 um pitch, so that no Metal1 rail carries its cells' current more than 15 um to a via stack, placed so that none lies astride an SRAM edge that has rows beside it (a stripe there takes both the SRAM grid's strap vias and the rails' via stacks, whose TopVia1 arrays then overlap and break the TopVia1 rules), and TopMetal2 stripes of 10 um at a 60 um pitch, which spread the pads' current from the ring into the core. The Metal1 rails of the rows join TopMetal1 by via stacks. The SRAMs' supply pins (``VDD!``, ``VDDARRAY!``, ``VSS!``) run upright on Metal4, so a macro grid crosses them with 2 um Metal5 straps at a 15 um pitch, tied up to TopMetal1. The plan asked for extra Metal5 straps over the lanes' bands, where the mixers and accumulators switch hardest beside the code SRAMs; Metal5 runs in the same direction as the Metal1 rails, so straps on it could feed the rails only through long rows of stacked vias that would block Metal2 to Metal4, and the dense TopMetal1 stripes leave the signal layers whole. An earlier grid gave the lanes' bands regions of their own with denser stripes; they joined the rest of the grid through too little metal, and the drop stepped at their edges (the run records).

Clock tree
~~~~~~~~~~

The clk pad sits in the middle of the south side, right below the middle channel, and every register of the core domain, the clock gates, the two clock muxes and the SRAMs' ``A_CLK`` and ``A_BIST_CLK`` pins hang on one tree from it.

The SRAM rows leave the vertical layers open only in the middle channel, so a tree net whose driver and loads lie on opposite sides of a row is routed round the row's end. In the flow's own tree such nets put up to 0.5 ns of wire into the latest registers, and the core skew grew from 0.69 ns on placement estimates to 1.2 ns once extracted (run-18, run-21). The tree is therefore built by bands (``flow/clock_bands.tcl``). The core is cut into three bands at the middles of SRAM rows 1 and 2, so each band holds the logic above one row, and a register in the channel beside a row joins the band nearer to it. Our own trunk of drive-16 buffers runs from the pad up the channel, a buffer every 400 um at most, and the last of them is the centre buffer, at the middle band's tap height. From the centre a branch buffer stands halfway to each band's tap, and the tap stands in the channel at the median height of the band's loads. Every tap thus lies equally deep below the pad (three repeaters, the centre being the third, then its branch and itself), and no net of the trunk or of a band's tree crosses an SRAM row outside the channel.

Ahead of the tree, every clock gate is cloned by region (``flow/clone_gates.tcl``): its registers are bisected by place until each group holds at most two within 60 um of half perimeter, and each group gets its own copy of the gate, with the gate's clock, enable and test enable, at the group's centre. A clone drives its registers directly, so gated registers sit one clock gate below the tree's leaves, as free registers sit one leaf buffer below them. The size-1 gate's delay grows fast with its load (eight-register clones broke the clock slew limit at the typical corner), and with two registers it is close to a leaf buffer's. Without clones the tree builder grows a tree of its own behind each gate, three or four buffers deep for the larger ones.

The flow's tree builder then builds a tree below each tap, and one for each of the ADC and ring clocks, from explicit settings (the ``flow/cts.mk`` file): clusters of at most eight sinks within 60 um, because the Liberty fanout limit of 8 holds for clock nets too, and buffers of drive 4, 8 and 16. Below each tap it builds one tree for the clock gate clones and one for the free registers, and it cannot see a gate's own delay, so the gated registers come out about 0.2 ns behind the free ones. After the tree, the subtrees below each tap, and then the three bands below the centre, are balanced: the subtree whose registers' middle arrival (halfway between earliest and latest) is earliest takes a drive-8 buffer in front of its root, while it lies more than 0.06 ns ahead of the latest, on slow placement estimates, with three buffers at most at each net. The routed clock nets move the subtrees apart again (run-22: 0.484 ns of skew on placement estimates, 0.528 ns on global routes), so the same balance runs a second time at the end of the global-route stage, on global routes, with each new buffer routed incrementally; it follows timing repair there, because repair_design stops with EST-0104 once buffers have been routed incrementally ahead of it. Registers that the builder hung on an upper tree net get a leaf buffer of their own, eight at most within 60 um. A leaf whose registers all see the clock more than 0.25 ns before the median is held back a buffer.

The SRAMs take their clock from a branch of their own. Beside each tap a channel buffer hangs on the band's branch net and drives one buffer at each SRAM's clock pins, just outside the macro's halo. An SRAM thus sees the clock two buffers below the branch, with a short wire and a sharp edge, while the registers that take its read data are the tap's tree deeper, as the SRAM read timing needs. An SRAM still less than 0.35 ns ahead of its first read-data register on the slow placement estimates moves up further, three buffers at most; the margin covers the drift from those estimates to extraction. This step comes before the bands are balanced, because a buffer that it moves onto a branch net loads that net with the wire to its SRAM.

Behind the ADC and ring clock muxes the builder grows a tree for each domain. Their branches are shorter than the distance between buffers, so the builder hangs every cluster buffer on the root (32 of them). After the tree, every clock net over fanout 8 whose loads are all buffers is split by place into eights, each under a buffer of its own, which adds one buffer to every path below it and keeps the branch balanced.

In ``shift`` both muxes pass ``clk``, so the chains cross from the core tree into the ADC and ring trees and back, and capture paths cross between them. With the mux taking ``clk`` at a leaf of the core tree, the registers behind it would see the clock a mux and a tree later than the core registers (0.5 to 0.7 ns in run-14). So each mux's ``clk`` input moves up the core tree, one buffer at a time, until the median arrival of the registers behind the mux is no later than the core registers' median, in test mode (five buffers for the ADC mux and four for the ring mux in run-14). The tree is built without a non-default rule, since repair on a tree built with one can stop with ODB-0445.

The scan enable and the ADC data reach their registers a pad's delay after their pins, but the clock reaches the registers a whole tree after its pin, so their hold checks fail by up to the tree's insertion delay (the ADC data change right after each edge of ``adc_clk`` and are taken on the other edge). After the tree, delay cells (``sg13g2_dlygate4sd3_1``) go in right after these pads, one at a time, until every path from the pad meets hold with the flow's margin (``flow/port_delay.tcl``): four after ``scan_en`` and six after each ADC data pad in run-14. The flow constraints bound ``scan_en`` at 20 ns, half of what scan shift leaves it, so the delay cells have room for a clock tree's insertion.

After the tree the flow SDC is read again with the clock tree marked as built. Only then are the generated clocks of the two muxes created, one for each input, because two generated clocks on one pin stop the tree builder. Setup and hold are then repaired on propagated clocks (``flow/cts_repair.tcl``).

The core skew and the insertion delay from the clk pad are measured by our own script (*Verification*, *Checks of the layout*) against the targets of 0.6 ns and 3.5 ns. The run records give the figures.

Routing and finishing
~~~~~~~~~~~~~~~~~~~~~

Signals and clocks route on Metal2 to Metal5, and TopMetal1 and TopMetal2 carry only the grid. North-south traffic between the bands can cross an SRAM row only in its middle channel, on the vertical Metal2 and Metal4, so global routing keeps 70% of Metal2 and Metal3 and 85% of Metal4 and Metal5 (``flow/route_prepare.tcl``). With only 35% of Metal2, the router took over a hundred nets round the rows through the pad ring.

The SRAM abstracts carry no antenna areas, so before global routing each SRAM input gets an ``sg13g2_antennanp`` diode beside its pin, and each gate that an SRAM output drives gets one beside that gate. The router's own antenna repair covers the other nets. The rows are filled with plain filler cells; decap cells are left out because they break the kit's rules beside some cells.

The GDS is streamed from the final database with the seal ring at the die's edge, made by the kit's seal ring script from the die side of the floorplan, and then filled for density (``scripts/fill.py``). The fill script works in tiles of 270 um, whose size every pattern pitch divides, so neighbouring tiles join without spacing errors, and it draws on the kit's filler datatype inside the seal ring. On Metal1 to Metal5 it takes all the free area at least 0.42 um from every drawn shape and cuts it with a fixed mesh of 5.4 um whose lanes are 0.42 um wide, aligned to the tiles, then drops pieces under 1 um wide. Routed Metal2 leaves mostly long, narrow lanes between wires, which fixed squares would miss, so Metal2 keeps all of its fill; a layer that would pass 50% drops an evenly spread share of mesh cells. Every piece is checked in its tile for spacing, width and grid before it is kept. On route-12's die this gave Metal1 49.8%, Metal2 40.2%, Metal3 49.2%, Metal4 48.8% and Metal5 49.3%, no 800 um window of Metal2 under 32%, in under five minutes with three threads. Note that fill 0.42 um from the wires adds coupling capacitance that the flow's extraction does not see.

.. list-table::
   :header-rows: 1

   * - layers
     - pattern
     - kept out of
   * - Activ and GatPoly
     - Activ squares of 3.4 um at a 5 um pitch, each crossed by a GatPoly bar
     - cells, SRAMs, pad cells and the keep-out by 1.5 um, and drawn front-end layers by 1.1 um
   * - Metal1 to Metal5
     - squares of 3.5 um at 4.5 um, then of 1 um at 2 um in the gaps, shrunk on Metal2 to Metal5 to bring each layer near 50%
     - SRAMs, pad cells and the keep-out, and every wire by 0.5 um
   * - TopMetal1 and TopMetal2
     - 5 x 10 um at 9 x 15 um
     - SRAMs and pad cells, and drawn TopMetal by 3.1 um

Flat timing
~~~~~~~~~~~

The die is one flat level, so there is no hierarchy of hardened blocks whose timing views could differ from the flat netlist. The sign-off command times the whole die flat, and no separate check of flat timing across a hierarchy applies.

Sizes
-----

.. list-table::
   :header-rows: 1

   * - item
     - size
   * - stations
     - 9 (3 lanes of 3 contexts)
   * - correlators per context
     - ``NUM_CORRELATORS`` = 4 (4 to 6)
   * - accumulators
     - 24-bit I and Q
   * - integration period
     - 128 to 163,840 samples (3.2 us to 4.096 ms)
   * - code length
     - up to 10,240 chips (160 words of 64 chips per context)
   * - slip history
     - 128 epochs per station
   * - result buffer
     - 64 records of four 64-bit words

Unit boundaries
---------------

Vectors of several contexts or stations are flattened, context or station 0 in the low bits. All signals are in the core domain, and every unit is reset by the synchronized core reset ``rst_n`` of the core.

Slot broadcast (``u_adc`` and ``u_pps`` to the lanes). All of these are stable for the three cycles of a slot, and ``slot_phase`` counts 0, 1, 2 with them.

.. list-table::
   :header-rows: 1

   * - signal
     - width
     - meaning
   * - ``slot_phase``
     - 2
     - phase of the current cycle in its slot
   * - ``slot_valid``
     - 1
     - the slot holds a sample
   * - ``slot_i``, ``slot_q``
     - 8, 8
     - the sample
   * - ``slot_mark``
     - 1
     - the sample is a marked sample
   * - ``slot_seconds``, ``slot_index``, ``slot_time_valid``
     - 20, 26, 1
     - the sample's time tag

``twrx_lane #(LANE, NUM_CORRELATORS)``:

.. list-table::
   :header-rows: 1

   * - signal
     - dir
     - width
     - meaning
   * - ``clk``, ``rst_n``, ``scan_en``
     - in
     - 1 each
     - clock, core reset, clock gate test enable
   * - slot broadcast
     - in
     -
     - as above
   * - ``context_enable``
     - in
     - 3
     - ``STATION_ENABLE`` bits of the lane's stations
   * - ``start_on_mark``
     - in
     - 1
     - ``CONTROL.START_ON_MARK``, which each context takes when it is initialized after its enable
   * - ``config_carrier_freq``, ``config_code_freq``
     - in
     - 3 x 32
     - values loaded at enable
   * - ``config_code_start``, ``config_code_length``
     - in
     - 3 x 14
     - values loaded at enable; length used live
   * - ``config_period``
     - in
     - 3 x 18
     - integration period
   * - ``nco_write``, ``nco_context``, ``nco_carrier``, ``nco_code``
     - in
     - 1, 2, 32, 32
     - a pulse with new NCO words from the engine
   * - ``code_write``, ``code_word``, ``code_data``
     - in
     - 1, 9, 64
     - host code write, held high until done or dropped
   * - ``code_write_done``, ``code_write_dropped``
     - out
     - 1, 1
     - one-cycle pulse ending the code write
   * - ``dump_pending``
     - out
     - 3
     - a context holds a dump not yet taken
   * - ``dump_take``, ``dump_context``
     - in
     - 1, 2
     - a pulse that takes a context's dump
   * - ``dump_valid``, ``dump_data``
     - out
     - 1, 48
     - the *N* + 3 dump words, from the cycle after ``dump_take``
   * - ``latency``
     - out
     - 3 x 8
     - last carrier loop latency of each context
   * - ``overrun``
     - out
     - 3
     - one-cycle pulse when a dump is dropped
   * - ``bist_command``, ``bist_result``
     - in, out
     - 12, 2
     - BIST broadcast to the code SRAM's collar, and its result

``twrx_loop_engine #(NUM_CORRELATORS)``:

.. list-table::
   :header-rows: 1

   * - signal
     - dir
     - width
     - meaning
   * - ``clk``, ``rst_n``, ``scan_en``
     - in
     - 1 each
     -
   * - ``station_enable``, ``loop_closed``
     - in
     - 9, 9
     - from ``CONTROL``
   * - ``config_carrier_freq``, ``config_code_freq``
     - in
     - 9 x 32
     - integrator values at enable
   * - ``config_code_length``, ``config_cycles_per_chip``
     - in
     - 9 x 14, 9 x 16
     -
   * - ``loop_gains``, ``slip_threshold``
     - in
     - 32, 32
     - as in ``LOOP_GAINS`` and ``SLIP_THRESHOLD``
   * - ``dump_pending``
     - in
     - 9
     - lane *l* in bits 3·*l* + 2 to 3·*l*
   * - ``dump_take``, ``dump_context``
     - out
     - 3, 2
     - one take pulse per lane
   * - ``dump_valid``, ``dump_data``
     - in
     - 3, 3 x 48
     - the lanes' dump buses
   * - ``nco_write``, ``nco_context``, ``nco_carrier``, ``nco_code``
     - out
     - 3, 2, 32, 32
     - one write pulse per lane
   * - ``record_push``, ``record_data``, ``record_busy``
     - out, out, in
     - 1, 256, 1
     - a record, word 0 in bits 63:0; no push while busy
   * - ``engine_idle``
     - out
     - 1
     - no service in progress and no dump pending
   * - ``clear_history``
     - in
     - 1
     - a pulse at the end of BIST that clears every fill count
   * - ``bist_command``, ``bist_result``
     - in, out
     - 12, 6
     - the three history SRAMs' collars

``twrx_result_buffer``:

.. list-table::
   :header-rows: 1

   * - signal
     - dir
     - width
     - meaning
   * - ``clk``, ``rst_n``
     - in
     - 1 each
     -
   * - ``record_push``, ``record_data``, ``record_busy``
     - in, in, out
     - 1, 256, 1
     - from the engine
   * - ``host_read``, ``host_read_done``, ``host_read_data``
     - in, out, out
     - 1, 1, 64
     - a pulse that reads the word at the read pointer, and its answer
   * - ``host_advance``
     - in
     - 1
     - a pulse that moves the read pointer one word on, if a word waits
   * - ``words_waiting``, ``dropped_count``, ``dropped_clear``
     - out, out, in
     - 9, 16, 1
     -
   * - ``clear``
     - in
     - 1
     - a pulse at the end of BIST that empties the buffer
   * - ``bist_command``, ``bist_result``
     - in, out
     - 12, 2
     -

SRAM wrappers ``twrx_sram_512x64`` and ``twrx_sram_256x64``: ``clk``, ``rst_n``, ``enable``, ``write``, ``address``, ``write_data``, ``read_data`` (the registered ``A_DOUT``), ``bist_command``, ``bist_result`` (``{fail, done}``). The functional port is ignored while the BIST command holds it, and the encoding of ``bist_command`` belongs to ``twrx_bist``.
