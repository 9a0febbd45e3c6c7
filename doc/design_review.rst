Design review
=============

The plan was reviewed against the statement of work before design started, and a
second time later by reading the plan and the requirements. Each finding below
comes with the case that breaks the plan, and with the test or run that shows the
fix. R1 to R11 come from the first review and D1 to D4 from the second.

.. list-table::
   :header-rows: 1
   :widths: 6 38 10 26 20

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1
     - Losing candidates popped their stream too. Full-band data (mask FFF) under
       a DMRS (mask 555) then reads 4,914 REs to place 3,276, so 16 layers need
       at least 18,632 cycles at one beat a cycle against 13,616.
     - serious
     - Only the winner takes an RE and the mapper leaves out punctured REs. A group
       issues only when every winning stream holds its REs, otherwise it waits and
       counts an underflow cycle.
     - bench run ``dmrs_data_16``
   * - R2
     - A registered ``re_ready`` must guess at each edge, so with ready 1,1,0,1 the
       beats are reordered or repeated, or the rate halves.
     - serious
     - ``re_ready`` drives the load enables of the output and skid registers
       directly, one gate deep.
     - bench run ``random_ready``; re_ready setup in func at SS
   * - R3
     - With credits starting at 128 on both sides, a beat sent in the mapper's
       first cycle after reset arrives while the block still holds reset and is
       lost, shifting that stream by four REs.
     - serious
     - Credits start at zero and the block returns 128 per stream after its reset
       ends.
     - bench run ``reset_core`` (mapper released before and after the block)
   * - R4
     - A descriptor starting at 3,500 sorts last, is never admitted, blocks the
       fetch queue and never frees the bank. A 33rd descriptor wraps the slot
       counter.
     - serious
     - The intake rejects bad starts, zero lengths, ends past 3,275 and a layer's
       descriptor beyond ``DESC_PER_LAYER``, sets a sticky error and still honours
       the last flag. The resolver clears its slots at each layer end.
     - bench run ``bad_desc``
   * - R5
     - ``rst_n`` falling during a register read cleared the read-data hold register
       while ``reg_clk`` sampled it, and a short reset ran the access twice.
     - serious
     - The core half of the handshake is reset by ``reg_rst_n`` synchronized into
       ``clk`` and starts an access only while the core is out of reset.
     - bench runs ``reset_core`` and ``reset_reg``
   * - R6
     - Scan flops were swapped after placement, so the CI run through global
       placement had no chains and placement missed about 1,100 um2 of area.
     - serious
     - Scan flops are swapped at the floorplan and stitched right after global
       placement.
     - CI floorplan and scan check
   * - R7
     - A two-word head gives at most 2.67 REs a cycle for a full-band stream,
       because the macro read loop takes three cycles.
     - serious
     - Four beats of read prefetch per stream.
     - bench run ``full_band`` (819 cycles a layer)
   * - R8
     - Output budgets were said to exclude insertion delay, leaving under 244 ps of
       latency at SS.
     - rejected
     - Port budgets count from the mean clock arrival at the registers, and port
       registers must sit within 30 ps of that mean.
     - signoff clocks and slack checks after the clock tree
   * - R9
     - A stream's last beat of a symbol is partly used. Padding shifts the next
       symbol's data, and packing across symbols delays the last REs by up to nine
       symbols.
     - minor
     - Each stream's REs for a symbol start on a new beat, and every FIFO drops the
       rest of a partly used beat at the end of a symbol.
     - bench run ``partial_beats``
   * - R10
     - Eight descriptors ending at subcarrier 101 and a ninth starting at 102 never
       share a subcarrier but need nine slots in group 100 to 103.
     - minor
     - The rule is at most eight live descriptors in any aligned group of four.
     - bench run ``live_groups``
   * - R11
     - The read-data wire from the farthest FIFO pair to the crossbar was put at
       60 um, and is about 120 um.
     - minor
     - Figure corrected. A 240 ps read plus about 80 ps of wire still fits.
     - worst macro-to-flop slack at placement
   * - D1
     - The mapper's credit count is zero after reset and the block sends 128
       credit pulses once its own reset ends. A mapper that leaves reset 40 cycles
       later misses 40 credits on every stream for good, and 128 cycles later it
       never sends and the sweep stalls forever.
     - serious
     - The specification requires ``rst_n`` to rise only after the mapper has left
       reset and counts credits, at power-up and in every recovery.
     - bench run ``reset_core`` (mapper released before the block)
   * - D2
     - Resets asserted asynchronously drove flops that take reset through their D
       inputs. A ``reg_rst_n`` edge inside a ``clk`` setup window could reset part
       of the handshake and make a write strobe metastable.
     - serious
     - Both edges of each reset pass a plain two-flop synchronizer into each clock
       that uses it, and a reset pulse lasts at least four ``reg_clk`` cycles.
     - bench run ``reset_reg``; crossings check
   * - D3
     - After a recovery reset the scheduler went on with the rest of a half-sent
       symbol, which the block took as a whole symbol with no error, leaving the
       streams out of step again.
     - serious
     - The specification requires the scheduler to abandon the current symbol on a
       core reset and restart with the first descriptor of a symbol.
     - bench run ``scheduler_restart``
   * - D4
     - It was open whether a layer without descriptors is sent. A precoder that
       counts 16 x 819 beats hangs if empty layers are skipped.
     - serious
     - Every closed symbol sends all 16 layers, and an empty layer is 819 beats of
       zero.
     - bench run ``empty_layers``
