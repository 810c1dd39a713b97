..
   -----------------------------------------------------------------------------
   interface.rst : ZoomRaster ports, registers and transaction outcomes
   -----------------------------------------------------------------------------

===================
ZoomRaster interface
===================

1. Ports
========

The block has two clocks, clk_core at 83.33 MHz and pclk at 50 MHz, which are
asynchronous to each other. Either clock may run slower than this, in any ratio
to the other, with each reset held for the lengths in section 4. Every port is listed in the following table with
its clock and its edge of the outline.

.. list-table:: Ports
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Clock
     - Edge, layer
     - Function
   * - clk_core
     - 1
     - in
     -
     - west, met3
     - Core clock, 83.33 MHz
   * - rst_core_n
     - 1
     - in
     - async
     - west, met3
     - Core reset, active low
   * - rec_tdata
     - 16
     - in
     - clk_core
     - west, met3
     - Record sample, [11:0] two's complement, [15:12] ignored
   * - rec_tvalid
     - 1
     - in
     - clk_core
     - west, met3
     - Record sample valid
   * - rec_tlast
     - 1
     - in
     - clk_core
     - west, met3
     - Last sample of a record
   * - rec_tready
     - 1
     - out
     - clk_core
     - west, met3
     - Record sample accepted when high with rec_tvalid
   * - plane_tdata
     - 32
     - out
     - clk_core
     - east below the notch, met3
     - Four counters of one row, column 4j + i in byte i
   * - plane_tvalid
     - 1
     - out
     - clk_core
     - east, met3
     - Readout beat valid
   * - plane_tready
     - 1
     - in
     - clk_core
     - east, met3
     - Readout beat accepted when high with plane_tvalid
   * - plane_tlast
     - 1
     - out
     - clk_core
     - east, met3
     - Last beat of a row
   * - plane_tuser
     - 1
     - out
     - clk_core
     - east, met3
     - First beat of a plane
   * - pclk
     - 1
     - in
     -
     - notch south edge, met2
     - Register clock, 50 MHz
   * - presetn
     - 1
     - in
     - async
     - notch south edge, met2
     - Register reset, active low
   * - paddr
     - 12
     - in
     - pclk
     - notch south edge, met2
     - APB4 address, bytes
   * - psel, penable, pwrite
     - 1 each
     - in
     - pclk
     - notch south edge, met2
     - APB4 control
   * - pwdata
     - 32
     - in
     - pclk
     - notch south edge, met2
     - APB4 write data
   * - pstrb
     - 4
     - in
     - pclk
     - notch south edge, met2
     - APB4 byte strobes
   * - pprot
     - 3
     - in
     - pclk
     - notch south edge, met2
     - APB4 protection, ignored
   * - prdata
     - 32
     - out
     - pclk
     - notch south edge, met2
     - APB4 read data
   * - pready
     - 1
     - out
     - pclk
     - notch south edge, met2
     - APB4 ready
   * - pslverr
     - 1
     - out
     - pclk
     - notch south edge, met2
     - APB4 error
   * - irq
     - 1
     - out
     - pclk
     - notch south edge, met2
     - Interrupt, active high level
   * - scan_en
     - 1
     - in
     - clk_core, pclk
     - south, met2
     - Scan shift enable, 0 in functional mode
   * - test_mode
     - 1
     - in
     - static
     - south, met2
     - Test mode, 0 in functional mode
   * - scan_in
     - 8
     - in
     - clk_core, pclk
     - south, met2
     - Scan chain inputs
   * - scan_out
     - 8
     - out
     - clk_core, pclk
     - south, met2
     - Scan chain outputs

2. Registers
============

The registers are in the pclk domain and are reached over APB4. Addresses are
byte addresses of 32-bit words, and paddr[1:0] is ignored. pstrb selects the
bytes that a write changes. pprot is ignored. A read or write of an address
that is not listed completes with pslverr high, reads as zero and changes
nothing. A write to a read-only field is ignored. A transfer takes the usual two
cycles without wait states, except a setting write during a settings fetch and
transfers during presetn and in the first cycles after it (section 4). The
registers are listed in the following table.

.. list-table:: Register map
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - CONTROL
     - RW, setting
     - 0x0000_0003
     - [0] main view enabled, [1] zoom view enabled
   * - 0x004
     - MAIN_DECIMATION
     - RW, setting
     - 0x0000_0000
     - [9:0] R - 1 of the main view's CIC
   * - 0x008
     - ZOOM_DECIMATION
     - RW, setting
     - 0x0000_0000
     - [9:0] R - 1 of the zoom view's CIC
   * - 0x00C
     - ZOOM_FREQUENCY
     - RW, setting
     - 0x0000_0000
     - [31:0] NCO frequency word F
   * - 0x010
     - MAIN_LEVEL
     - RW, setting
     - 0x0010_0000
     - [15:0] REF, signed, 1/16 dB. [23:16] STEP, 1/16 dB per row
   * - 0x014
     - ZOOM_LEVEL
     - RW, setting
     - 0x0010_0000
     - As MAIN_LEVEL
   * - 0x018
     - COMMAND
     - W1S, RO
     - 0
     - [0] read out main, [1] read out zoom, [2] clear main, [3] clear
       zoom. Reads give the pending commands
   * - 0x01C
     - STATUS
     - RO
     - 0
     - [0] core ready, [1] record running, [2] command running,
       [3] settings fetch answered, [7:4] CIC_STAGES
   * - 0x020
     - IRQ_ENABLE
     - RW
     - 0
     - [4:0] enables of the IRQ_STATUS bits
   * - 0x024
     - IRQ_STATUS
     - W1C
     - 0
     - [0] record done, [1] main readout done, [2] zoom readout done,
       [3] main clear done, [4] zoom clear done

STATUS[0] is low from rst_core_n until the bank clear after it has ended.
STATUS[1] is high from the start of a record, after its settings fetch, until
its drain has ended. STATUS[2] is high while a command runs, and the bank clear
after a reset shows only as STATUS[0] low. STATUS[3] is high from the register
domain's answer to a settings fetch until the core withdraws the request.

irq is high while any bit of IRQ_STATUS & IRQ_ENABLE is set. An event in the
same cycle as a write of one to its IRQ_STATUS bit leaves the bit set. A
record-done event of a record that ends before the register domain has taken
the previous one is merged with it. Fields not named
read as zero. The setting registers read back the value written, which is not
necessarily the value in effect.

3. Operation
============

3.1 Records
-----------

A record is a run of samples on the record port that ends with rec_tlast. The
core fetches a copy of every setting when the first sample of a record is
waiting, before it accepts that sample, so every record runs with the settings
written before it began. Settings written during a record take effect from the
next record.

A disabled view takes no samples and gives no pacing credit. With one view
enabled, that view paces the port. With both views disabled, the record is
accepted at one sample a cycle and discarded, and the record-done event is
still raised.

The record port takes one sample a cycle while every enabled view decimates by
2R of 257 or more. Otherwise a view pauses the port at each sample that would
complete a decimated sample while two decimated samples are already waiting for
its transform, so the transform of the slower view runs without a gap and
finishes a spectrum every 257 cycles.

After the record's last sample, the core waits until both views have finished
every decimated sample and written every hit, then raises the record-done event
(IRQ_STATUS[0]). Samples after the last complete group of 2R produce nothing.

3.2 Commands and readout
------------------------

Writing a one to a COMMAND bit makes that command pending. Writing it again
while it is pending has no further effect. A command write never stalls the APB
bus. A pending command runs when no record is running and both views have
drained. The pending commands run one at a time in a fixed order: main readout,
zoom readout, main clear, then zoom clear. Each raises its done bit in
IRQ_STATUS when it has finished and its pending bit then falls.

A readout streams one plane on plane_t* and clears it as it is read. Its 2,048
beats carry rows 63 down to 0, each as 32 beats of four counters, columns 4j to
4j + 3 in bytes 0 to 3. plane_tuser is high on the first beat of the plane and
plane_tlast on the last beat of each row. plane_tvalid stays high once raised
until the beat is taken, and plane_tready can be held low for any time. The
readout-done event is raised after the last beat has been taken. A clear writes
zero to all of one plane in 512 cycles without streaming it.

The register domain answers a record's settings fetch only while no command is
pending, so every command written before the answer runs before that record,
whose first sample waits. A command written after the answer waits until the
record has ended and drained.

3.3 Requests that meet
----------------------

The outcome of requests that meet on one resource is given in the following
table.

.. list-table:: Requests that meet
   :header-rows: 1

   * - Case
     - Outcome
   * - Two hits on one counter in consecutive cycles
     - Both count. The second takes the first one's result from the bank's
       write register
   * - Hits beyond 255 on one counter
     - The counter stays at 255
   * - A setting write during a record
     - Taken at once into the register, in effect from the next record
   * - A setting write while a settings fetch is in flight
     - Held with pready low from the register domain's answer until the core
       withdraws the request, then taken. The fetch copies the value from
       before the write. While the answer waits for pending commands, setting
       writes are taken at once. After presetn during a command, the hold lasts
       until that command has ended, for a readout until its last beat is taken
   * - A readout or clear requested during a record
     - Pending until the record has ended and both views have drained
   * - A record arriving during a readout or clear
     - The first sample waits with rec_tready low until no command is
       pending
   * - plane_tready held low
     - The readout pauses with the beat held. A record waiting meanwhile waits
   * - A command already pending written again
     - No further effect
   * - A readout and a clear of one plane both pending
     - The readout runs first and streams the plane, then the clear runs
   * - Core reset during any of these
     - See section 4

4. Resets
=========

rst_core_n resets the clk_core domain and presetn the pclk domain. Both are
asserted asynchronously and released through a two-stage synchronizer in their
own domain, which test_mode bypasses. Each must be held low for at least 80 ns,
four pclk periods and more than six clk_core periods, so that the other domain's
two-stage synchronizers see the reset level in every phase of a handshake.

After rst_core_n is released, the core clears all eight histogram banks in 512
cycles and only then reports STATUS[0] (core ready). rec_tready and
plane_tvalid stay low from the assertion of rst_core_n until the core is ready.

Every crossing between the domains is a four-phase request and acknowledge on
levels, and a receiver that leaves reset acknowledges a request that is already
high without acting on it and then waits for it to fall. A reset of one domain
alone therefore returns every crossing to idle and creates no event. The outcome
of each reset alone is given in the following table.

.. list-table:: A reset of one domain alone
   :header-rows: 1

   * - Case
     - Outcome
   * - rst_core_n alone, in any state
     - Both planes are cleared, every running or pending command is
       cancelled without a done event, a record in progress is abandoned with
       no record-done event, and the register settings are kept. The next
       record fetches them again. STATUS[0] is low until the clear has ended.
       Samples of the abandoned record that arrive after the clear are taken
       as a new record, which ends at their rec_tlast and raises its own
       record-done event
   * - Any write to COMMAND while STATUS[0] is low, with or without command
       bits
     - Completes with pslverr high and has no effect
   * - presetn alone, in any state
     - Every register returns to its reset value, pending commands and
       interrupt status are lost, and the core goes on. A running command
       finishes without a done event. A command in hand-over either runs as
       written, without a done event, or is lost. A record in progress keeps the settings
       it fetched. A record-done event raised before presetn is released is
       lost
   * - presetn during a settings fetch
     - Until the core's check of its copy has ended, the core discards the
       copy and fetches again, so the record runs with the reset values.
       After that the record keeps the copy it took
   * - The first access after a reset
     - A transfer set up while presetn is low, or in the first two pclk
       cycles after it rises, waits with pready low until the register
       domain's reset synchronizer has released it at the second pclk edge.
       It then completes at the fourth pclk edge after presetn rises, and a
       write takes effect, unless it is a setting write that meets a settings
       fetch, which is held as in section 3.3. After
       rst_core_n, the record and readout ports accept nothing until
       STATUS[0] is high

The core copies a fetch into a holding register, keeps its request high for
four more cycles, and uses the copy only if the synchronized acknowledge stayed
high throughout. A presetn that resets the setting registers while the core is
copying them therefore never leaves a mixed copy in effect. The register
domain answers a fetch request that is already high when it leaves reset in
the usual way, with the reset values, because a fetch creates no event. The
core accepts commands only after its bank clear, so a command request raised
against a stale ready level is never run.
