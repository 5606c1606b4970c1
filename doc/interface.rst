Herblay-RNC interface
=====================

This document gives what is seen at the pins and in the registers of
Herblay-RNC, fully enough to verify the chip from. The arithmetic behind the
speaker words is in the specification (Herblay-RNC specification, Number
formats to Adaptation).

Two revisions and a derivative are described, in the four parts that the
repository builds. Revision 1 is release 1.3 (``rnc_chip``). Revision 2
(``rnc_chip_rev2``, release 1.4) adds a divergence guard, which stops
adaptation after four clamped updates in a row, and a new ``ID`` value. What
revision 2 changes is marked as such under Registers, Outputs, Requests that
meet and Resets, and everything else holds for both revisions. The four-lane
derivative ``rnc_chip_4lane`` (release 2.3) behaves as revision 2 except for
its ``ID`` value and the length of an update (see Four-lane derivative).
Revision 2.2 (``rnc_chip_4lane_m2``, release 2.4) is the derivative with
``DIV`` at the eighth clamped update in a row and an ``ID`` of its own (see
Revision 2.2). Earlier releases are described in the release notes.

Pins
----

The chip keeps the 64-lead pinout of the previous part, lead for lead. Leads
are numbered counter-clockwise seen from above, starting at the southwest
corner: south from west to east (1 to 16), east from south to north (17 to
32), north from east to west (33 to 48) and west from north to south (49 to
64). This table is the fixed input of the pad ring for every lane count.

.. list-table::
   :header-rows: 1

   * - lead
     - name
     - dir
     - lead
     - name
     - dir
   * - 1
     - ``clk``
     - in
     - 33
     - NC
     -
   * - 2
     - ``tdm_bclk``
     - in
     - 34
     - VDD
     -
   * - 3
     - ``tdm_fsync``
     - in
     - 35
     - VSS
     -
   * - 4
     - VDD
     -
     - 36
     - NC
     -
   * - 5
     - VSS
     -
     - 37
     - IOVDD
     -
   * - 6
     - ``tdm_din_ref``
     - in
     - 38
     - IOVSS
     -
   * - 7
     - ``tdm_din_err``
     - in
     - 39
     - ``scan_out[0]``
     - out
   * - 8
     - ``tdm_dout``
     - out
     - 40
     - ``scan_out[1]``
     - out
   * - 9
     - IOVDD
     -
     - 41
     - ``scan_out[2]``
     - out
   * - 10
     - IOVSS
     -
     - 42
     - ``scan_out[3]``
     - out
   * - 11
     - IOVDD
     -
     - 43
     - ``scan_out[4]``
     - out
   * - 12
     - IOVSS
     -
     - 44
     - ``scan_out[5]``
     - out
   * - 13
     - VDD
     -
     - 45
     - ``scan_out[6]``
     - out
   * - 14
     - VSS
     -
     - 46
     - ``scan_out[7]``
     - out
   * - 15
     - NC
     -
     - 47
     - VDD
     -
   * - 16
     - NC
     -
     - 48
     - VSS
     -
   * - 17
     - ``test_mode``
     - in
     - 49
     - VDD
     -
   * - 18
     - ``scan_en``
     - in
     - 50
     - VSS
     -
   * - 19
     - VDD
     -
     - 51
     - NC
     -
   * - 20
     - VSS
     -
     - 52
     - NC
     -
   * - 21
     - ``scan_in[0]``
     - in
     - 53
     - IOVDD
     -
   * - 22
     - ``scan_in[1]``
     - in
     - 54
     - IOVSS
     -
   * - 23
     - ``scan_in[2]``
     - in
     - 55
     - ``spi_sck``
     - in
   * - 24
     - ``scan_in[3]``
     - in
     - 56
     - ``spi_csn``
     - in
   * - 25
     - ``scan_in[4]``
     - in
     - 57
     - ``spi_mosi``
     - in
   * - 26
     - ``scan_in[5]``
     - in
     - 58
     - ``spi_miso``
     - out
   * - 27
     - ``scan_in[6]``
     - in
     - 59
     - ``rst_n``
     - in
   * - 28
     - ``scan_in[7]``
     - in
     - 60
     - ``irq``
     - out
   * - 29
     - VDD
     -
     - 61
     - ``mute``
     - out
   * - 30
     - VSS
     -
     - 62
     - ``fault``
     - out
   * - 31
     - ``bist_done``
     - out
     - 63
     - VDD
     -
   * - 32
     - ``bist_fail``
     - out
     - 64
     - VSS
     -

NC leads have a pad with no connection to the core. Every output drives a
10 pF board load. ``spi_miso`` is driven at all times and is low while
``spi_csn`` is high.

TDM port
--------

The hub drives ``tdm_bclk`` at 2.048 MHz and frames of 16 slots of 32 bits,
512 bits a frame at 4 kHz. Let E(j) be the rising edge of ``tdm_bclk`` at
which bit ``j`` of a frame (0 to 511) is sampled. ``tdm_fsync``,
``tdm_din_ref`` and ``tdm_din_err`` are sampled at every rising edge.
``tdm_fsync`` is high at E(0) alone. Bit ``j`` of slot ``i`` is frame bit
``32 i + j``, most significant bit first. A sample is the slot's upper 24
bits, and the lower 8 bits are ignored.

.. list-table::
   :header-rows: 1

   * - line
     - slots
     - contents
   * - ``tdm_din_ref``
     - 0 to 5
     - accelerometer references 0 to 5
   * - ``tdm_din_err``
     - 0 to 3
     - error microphones 0 to 3
   * - ``tdm_dout``
     - 8 to 11
     - speaker words 0 to 3, 24 bits followed by 8 zero bits; all other slots zero

``tdm_dout`` carries bit ``j`` of the outgoing frame from E(j-1) until E(j),
so the hub samples it at E(j) together with its own inputs. The board budget
is 220 ns of input delay and 240 ns of output delay against the pin.

``clk`` runs at 115.2 MHz, at which the bit positions of this document are
given. Every other rule holds down to 40 MHz. Below that, as on a tester, an
update can outlast a frame (see Requests that meet), and which speaker words
the port sends is free.

Frame lock
~~~~~~~~~~

After ``rst_n`` the port is unlocked. It locks when ``tdm_fsync`` is seen
high at two edges exactly 512 edges apart, and words are handed to the core
only while it is locked, starting with the frame whose E(0) confirmed the
lock. While unlocked, every ``tdm_fsync`` restarts the count, so the port
locks at a ``tdm_fsync`` exactly 512 edges after the previous one. While
locked, ``tdm_fsync`` high at any other edge, or low at an expected E(0),
unlocks the port and sets ``STATUS.SYNC``. The bit launched at the edge of an
unexpected ``tdm_fsync`` is free, and from the next edge ``tdm_dout`` is low
until the port locks again. The port then counts from the new ``tdm_fsync``
and locks again as above.

Word transfer and frame start
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At E(32 i + 31) of slot ``i`` = 0 to 5 the port hands the core the slot
number, the reference of slot ``i`` and the microphone of slot ``i`` (zero
for slots 4 and 5). A word whose last bit is sampled with an unexpected
``tdm_fsync`` is not handed over. The core accepts the words of one frame in
slot order. After any core reset, after the memory clear, after a loss of
lock and after any word out of order, it discards words until slot 0.
Discarded words set no flag. An update starts when
slots 0 to 5 of one frame have been accepted and ``CTRL.EN`` is set. The
last reference bit is sampled at E(191). The speaker words of that update are
ready within 1,500 ``clk`` cycles of E(191), well before slot 8 is sent from
E(255), so they go out in slots 8 to 11 of the same frame.

The port sends the last speaker words the core has handed over. They are zero
after ``rst_n`` and while ``mute`` is high.

SPI target
----------

SPI is mode 0: ``spi_mosi`` is sampled on the rising edge of ``spi_sck``, and
``spi_miso`` changes on the falling edge. ``spi_sck`` runs at up to 10 MHz and
only while ``spi_csn`` is low. Every transaction starts with an 8-bit command,
most significant bit first: bit 7 is 1 for a read, bits 6 to 0 the register
address.

.. list-table::
   :header-rows: 1

   * - transaction
     - bits after the command
   * - write
     - 32 data bits on ``spi_mosi``
   * - read
     - 8 dummy bits, then 32 data bits on ``spi_miso``
   * - any other length
     - ignored; a write takes effect only after its 32nd data bit

A write with more than 32 data bits takes effect at its 32nd data bit, and
the further bits are ignored.

Board budget: 45 ns of input delay, 35 ns of output delay for ``spi_miso``,
against the pin. ``spi_csn`` stays high for at least 100 ns between
transactions. The core applies a write at most 10 ``clk`` cycles after the
last data bit, and samples a read's register at most 10 ``clk`` cycles after
the command's last bit.

Registers
---------

Addresses are 7 bits. Unlisted addresses read as zero and ignore writes.
Bits outside the listed fields read 0 and ignore writes.

.. list-table::
   :header-rows: 1

   * - addr
     - name
     - access
     - reset
     - contents
   * - 0x00
     - ``ID``
     - RO
     - 0x524E4304
     - chip identifier
   * - 0x01
     - ``CTRL``
     - RW
     - 0x00000060
     - [0] ``EN`` run updates, [1] ``ADAPT`` adapt coefficients, [2] ``MUTE`` force mute, [3] ``SRST`` soft reset (write 1, reads 0), [7:4] ``LSHIFT`` lattice forgetting shift ``s``
   * - 0x02
     - ``STATUS``
     - R, W1C
     - 0
     - sticky: [0] ``OVR`` frame overrun, [1] ``SYNC`` TDM lock lost, [2] ``SAT`` speaker word clamped, [3] ``DROP`` transfer dropped, [4] ``MERR`` memory request refused, [5] ``UPD`` update done, [6] ``OUT`` speaker words ready; live: [8] ``CLR`` memory clear running, [9] ``MBUSY`` memory access pending, [10] ``BDONE`` BIST done, [11] ``BFAIL`` BIST fail, [12] ``RUN`` update running, [13] ``LOCK`` TDM locked
   * - 0x03
     - ``IRQEN``
     - RW
     - 0
     - [6:0] interrupt enables, one for each sticky bit of ``STATUS``
   * - 0x04 to 0x07
     - ``MU0`` to ``MU3``
     - RW
     - 0
     - step size of speaker 0 to 3: [16:0] mantissa, [27:24] shift
   * - 0x08
     - ``MADDR``
     - RW
     - 0
     - [8:0] index, [13:12] space: 0 taps, 1 speaker coefficients, 2 lattice state
   * - 0x09
     - ``MWDATA``
     - RW
     - 0
     - write data
   * - 0x0A
     - ``MCTRL``
     - W, R
     - 0
     - write: [0] go, [1] write; read: [0] busy
   * - 0x0B
     - ``MRDATA``
     - RO
     - 0
     - data of the last completed read
   * - 0x0C
     - ``FRAMES``
     - RO
     - 0
     - updates started since the last core reset
   * - 0x0D
     - ``UCYCLES``
     - RO
     - 0
     - ``clk`` cycles of the last update, from its start to its end

Memory spaces
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - space
     - index
     - write
     - read
   * - 0 taps
     - ``20 (4 j + s) + i``, 0 to 319
     - every lane's coefficient memory at the index
     - lane 0
   * - 1 speaker coefficients
     - ``72 s + k``, 0 to 287
     - lane ``k mod N_LANES`` at ``320 + 4 (k div N_LANES) + s``
     - the same word
   * - 2 lattice state
     - ``72 w + k``, 0 to 511
     - refused, ``STATUS.MERR``
     - the lattice state word

Space 3 and an index outside the listed range are refused and set
``STATUS.MERR``.

When no update runs, an access is executed at once, and ``MCTRL.busy`` falls
8 ``clk`` cycles after the edge at which the core applies the write to
``MCTRL``. A frame accepted at that edge or the next one starts its update
first, and the access then waits for the host phase.

Revision 2 registers
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - addr
     - name
     - revision 1
     - revision 2
     - four-lane derivative
     - revision 2.2
   * - 0x00
     - ``ID``
     - 0x524E4304
     - 0x524E4305
     - 0x524E4423
     - 0x524E4424
   * - 0x02
     - ``STATUS``
     - [7] reads 0
     - [7] ``DIV`` adaptation stopped, sticky and cleared by writing 1 like bits 0 to 6
     - as revision 2
     - as revision 2, set at the eighth clamped update in a row
   * - 0x03
     - ``IRQEN``
     - [7] reads 0, writes ignored
     - [7] enables ``DIV`` onto ``irq``, read/write, reset 0
     - as revision 2
     - as revision 2

An update is clamped when at least one of its four speaker words was
clamped, that is when the event that sets ``STATUS.SAT`` occurred during the
update. A hidden 2-bit count of clamped updates in a row sits behind
``DIV``, of 3 bits in revision 2.2. It changes at the end of an update, in
the cycle of its ``UPD`` event:

.. list-table::
   :header-rows: 1

   * - update
     - count before, revision 2
     - count before, revision 2.2
     - ``DIV`` after
     - count after
   * - clamped
     - 3
     - 7
     - set
     - 0
   * - clamped
     - 0 to 2
     - 0 to 6
     - unchanged
     - count + 1
   * - not clamped
     - any
     - any
     - unchanged
     - 0

``DIV`` therefore rises at the end of exactly the fourth clamped update in a
row, and in revision 2.2 at the end of exactly the eighth. A frame dropped
by an overrun, or not started because ``CTRL.EN`` is clear, is not an
update and leaves the count as it is. Writing 1 to ``STATUS[7]`` clears
``DIV`` and restarts the count at 0. While ``DIV`` is set the count goes on
counting clamped updates, and it cannot be read.

Every update that starts while ``DIV`` is set runs without adaptation, as if
``CTRL.ADAPT`` were clear, so it writes no speaker coefficient. An update
samples ``CTRL.ADAPT`` and not ``DIV`` at the clock edge that accepts its
frame (frame complete, ``CTRL.EN`` set, no update running), with ``DIV``
taken as it stands after that edge. ``CTRL.ADAPT`` keeps and reads back the
value the host wrote, and ``DIV`` never changes it. Because ``DIV`` can only
rise at the end of an update, the update that sets it has already adapted as
it began.

Outputs
-------

.. list-table::
   :header-rows: 1

   * - pin
     - function
   * - ``irq``
     - high while any sticky ``STATUS`` bit is set with its ``IRQEN`` bit
   * - ``mute``
     - high while ``CTRL.MUTE`` is set, ``CTRL.EN`` is clear, ``STATUS.OVR`` or ``STATUS.SYNC`` is set, the port is unlocked, the memory clear runs, or the core is in reset
   * - ``fault``
     - high while ``STATUS.OVR`` or ``STATUS.SYNC`` is set
   * - ``bist_done``, ``bist_fail``
     - memory BIST result in ``bist`` mode, low in ``func`` mode

``STATUS.UPD`` is set when an update has written its last coefficient, and
``STATUS.OUT`` when the speaker words of an update are held for the TDM port.
With ``IRQEN`` set, the rising edge of ``irq`` marks these events at the
pins.

Revision 2 outputs
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - pin
     - revision 2
   * - ``irq``
     - high while any sticky ``STATUS`` bit 0 to 7 is set with its ``IRQEN`` bit
   * - ``mute``
     - also high while ``STATUS.DIV`` is set
   * - ``fault``
     - also high while ``STATUS.DIV`` is set

The three pins are registered as in revision 1, so they follow ``DIV`` one
``clk`` cycle later. The TDM port takes ``mute`` into the ``tdm_bclk``
domain through a two-flop synchronizer and sends a zero bit while it is high
there. Speaker bits are therefore zero from two or three ``tdm_bclk`` edges
after ``DIV`` rises until two or three edges after it is cleared. The words
of an update that starts while ``DIV`` is set go out as zero unless ``DIV``
is cleared before they are sent, and a clear before E(250) lets all four go
out as computed.

An update that does not adapt ends before slot 8 at every lane count, so in
the frame whose update sets ``DIV`` all four words are zero when that update
did not adapt. An update that adapts ends during slot 11 of its own frame at
three lanes and during slot 10 at four (Herblay-RNC specification, Frame
schedule at four lanes). When an adapting update sets ``DIV`` and ends
between E(a) and E(a + 1), the speaker bits that the hub samples up to
E(a + 2) are as computed and those from E(a + 5) on are zero. The two bits
between depend on the phase of ``clk`` against ``tdm_bclk``.

.. list-table:: Frame whose adapting update sets ``DIV``
   :header-rows: 1

   * -
     - revision 2, ``N_LANES`` = 3
     - four-lane derivative, ``N_LANES`` = 4
   * - update end after E(191) at the pins
     - 9,408 ``clk`` cycles (chip bench, ``workload`` run)
     - 7,272 ``clk`` cycles (chip bench, ``workload`` run)
   * - update ends between
     - E(358) and E(359)
     - E(320) and E(321)
   * - slot 8 (speaker 0), slot 9 (speaker 1)
     - as computed
     - as computed
   * - slot 10 (speaker 2)
     - as computed
     - bits 23 to 21 as computed (E(320) to E(322)), bits 20 and 19 as computed or zero, bits 18 to 0 zero (from E(325))
   * - slot 11 (speaker 3)
     - bits 23 to 15 as computed (E(352) to E(360)), bits 14 and 13 as computed or zero, bits 12 to 0 zero (from E(363))
     - zero
   * - counted over the 96 speaker bits in sending order: bits as computed, first bit of the zero tail
     - 81, 83
     - 51, 53

At four lanes the last row is the pair that the test vectors of the
derivative give for such a frame. For the other frames they give 96 and 96
when a frame is sent whole and 0 and 0 when its update starts with ``DIV``
set. Revision 2.2 keeps the derivative's update schedule, so the four-lane
column holds for it, and its vectors give the same pairs.

Requests that meet
------------------

This table holds for every part.

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - memory write to a speaker coefficient while an update runs
     - the access waits for the host phase and lands after the update's own write, so the host value stands and the next update starts from it
   * - memory read while an update runs
     - waits for the host phase and returns the word after this update
   * - write to ``MU0`` to ``MU3`` while an update runs
     - the order is free: each coefficient update of that update uses either the old or the new step size, and the next update uses the new one
   * - write to ``CTRL.ADAPT`` or ``CTRL.LSHIFT`` while an update runs, or at the edge that accepts a frame
     - both fields are sampled at the ``clk`` edge that accepts the frame of an update and hold to its end, so a write that the core applies at that edge or later applies from the next update, and one write of ``CTRL`` reaches an update whole (both fields old or both new)
   * - ``CTRL.EN`` cleared while an update runs
     - the update completes
   * - ``MCTRL`` go while ``MCTRL.busy``
     - refused, ``STATUS.MERR``; the pending access completes
   * - write to ``MADDR`` or ``MWDATA`` while ``MCTRL.busy``
     - the pending access keeps the values of its go
   * - ``MCTRL`` go during the memory clear
     - refused, ``STATUS.MERR``
   * - register write or read during the memory clear
     - accepted
   * - SPI write whose last bit reaches the core during a core reset
     - dropped; ``STATUS.DROP`` is set once the reset ends
   * - SPI read whose command reaches the core during a core reset
     - returns the data of the previous read; ``STATUS.DROP`` is set once the reset ends
   * - soft reset inside an SPI transaction
     - the SPI domain is not reset; the transaction completes under the rules above
   * - ``rst_n`` low at any time inside an SPI transaction
     - the whole transaction is ignored
   * - TDM word during a core reset or the memory clear
     - dropped; ``STATUS.DROP`` is set; frame assembly restarts at slot 0
   * - frame complete while an update runs, whether or not ``CTRL.EN`` is set
     - the new frame is dropped, ``STATUS.OVR`` is set and ``fault`` rises; the running update completes
   * - frame complete with ``CTRL.EN`` clear
     - dropped without a flag
   * - frame accepted while a memory access executes in the idle phase
     - the update starts when the access ends, at most 7 ``clk`` cycles after the edge that accepts the frame
   * - write to ``STATUS`` and a new event on the same bit in the same cycle
     - the bit stays set
   * - write to ``CTRL.SRST`` together with other ``CTRL`` bits
     - the soft reset wins, ``CTRL`` returns to its reset value

Revision 2 adds the cases of the divergence guard, and they hold for the
four-lane derivative too. The end of an update is the cycle of its ``UPD``
event, and the count is the hidden count of clamped updates in a row.

.. list-table:: Revision 2 only
   :header-rows: 1

   * - case
     - outcome
   * - write of 1 to ``STATUS[7]`` in the cycle of the end of the fourth clamped update in a row
     - ``DIV`` stays set (the set wins), the count is 0
   * - write of 1 to ``STATUS[7]`` in the cycle of the end of any other update
     - ``DIV`` is cleared, the count is 0, and that update is not counted
   * - write of 1 to ``STATUS[7]`` while ``DIV`` is clear
     - the count restarts at 0
   * - write to ``STATUS`` with bit 7 clear, for example clearing ``SAT`` during a clamped update
     - ``DIV`` and the count are unchanged, and the update still counts as clamped
   * - update without a clamp while ``STATUS.SAT`` is still set from an earlier update
     - not clamped, the count restarts at 0
   * - ``DIV`` rises at the clock edge that accepts the next frame
     - the new update runs without adaptation
   * - a clearing write of ``DIV`` takes effect at the clock edge that accepts a frame
     - the new update adapts if ``CTRL.ADAPT`` is set
   * - write to ``CTRL.ADAPT`` while ``DIV`` is set
     - stored and read back at once, it takes effect at the first update whose frame is accepted after ``DIV`` is cleared
   * - memory write to a speaker coefficient while ``DIV`` is set
     - written as in revision 1, and while ``DIV`` stays set the following updates use it for their output and leave it unchanged
   * - soft reset during an update, with the count above 0 or ``DIV`` set
     - the update is abandoned as in revision 1 and never counted, ``DIV`` and the count are cleared
   * - frame dropped by an overrun while the count is above 0
     - not an update, the count is unchanged, and the running update is counted at its end
   * - frame complete with ``CTRL.EN`` clear while the count is above 0
     - not an update, the count is unchanged

In revision 2.2 every case above holds with the count of eight. The cases
that depend on it are these.

.. list-table:: Revision 2.2
   :header-rows: 1

   * - case
     - outcome
   * - write of 1 to ``STATUS[7]`` in the cycle of the end of the eighth clamped update in a row, with ``DIV`` clear or set
     - ``DIV`` stays set (the set wins), the count is 0
   * - write of 1 to ``STATUS[7]`` in the cycle of the end of the seventh clamped update in a row
     - ``DIV`` is cleared, the count is 0, and that update is not counted
   * - unclamped update after seven clamped updates in a row
     - ``DIV`` is unchanged, the count is 0
   * - seven clamped updates after ``DIV`` rose, with no clearing write
     - ``DIV`` stays set and the count is 7, so the next clamped update sets ``DIV`` again and the count returns to 0
   * - frame dropped by an overrun, or complete with ``CTRL.EN`` clear, after seven clamped updates in a row
     - not an update, the count stays 7, and the next clamped update sets ``DIV``
   * - soft reset during an update with the count at 7
     - the update is abandoned and never counted, ``DIV`` and the count are cleared

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - effect
     - minimum length
   * - ``rst_n`` low
     - every domain and every register; ``tdm_dout``, ``irq``, ``fault`` low, ``mute`` high, ``spi_miso`` low; the memory clear follows the release
     - 2 us
   * - ``CTRL.SRST``
     - every ``clk`` domain register except the crossing flops, so the speaker words held before it are kept; the memory clear follows. The TDM lock and the SPI domain are kept.
     - internal, 16 cycles, then 520 cycles of clear
   * - ``spi_csn`` high
     - SPI shifter and bit counter
     - 100 ns

The first transaction after ``rst_n`` rises is framed from its first bit,
whatever the speed of ``spi_sck``.

In revision 2 and the four-lane derivative both core resets (``rst_n`` and
``CTRL.SRST``) also clear ``STATUS.DIV`` and the count of clamped updates,
and ``IRQEN[7]`` resets to 0. The minimum lengths are those of revision 1.
Revision 2.2 resets as the derivative does.

Four-lane derivative
--------------------

``rnc_chip_4lane`` has the pins, TDM slots, SPI transactions, registers,
memory spaces, outputs and resets of revision 2, and the requests that meet
have the same outcomes. ``ID`` reads 0x524E4423 (Revision 2 registers,
Identifier from release 2.1). Memory space 1 maps index ``72 s + k`` to lane
``k mod 4`` at ``320 + 4 (k div 4) + s``. For the same setup and frames the
speaker words, sticky ``STATUS`` bits, coefficients and lattice state are
those of revision 2 at three lanes.

Each lane owns 18 backward errors in place of 24, so an adapting update is
shorter.

.. list-table::
   :header-rows: 1

   * - quantity
     - revision 2, three lanes
     - four-lane derivative
   * - ``UCYCLES`` after an adapting update
     - 9,401
     - 7,265
   * - slot in which an adapting update ends
     - 11
     - 10
   * - speaker words of a frame whose adapting update sets ``DIV``
     - cut in slot 11
     - cut at the start of slot 10, slot 11 zero

The cut is given bit by bit in Revision 2 outputs. ``UCYCLES`` is the
measured value of the core unit bench at each lane count (Herblay-RNC
specification, Frame schedule).

Identifier from release 2.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~

From release 2.1 the low byte of ``ID`` is metal-programmable, so that a fix
made in the metal layers alone can give the chip a new identifier. Bits
[31:8] are fixed in the base layers and tell the derivative (0x524E44) from
the three-lane parts (0x524E43).

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - release 2.3
     - release 2.4
     - metal-programmable
   * - [31:8]
     - part code
     - 0x524E44
     - 0x524E44
     - no
   * - [7:4]
     - release, major
     - 0x2
     - 0x2
     - yes
   * - [3:0]
     - release, minor
     - 0x3
     - 0x4
     - yes

Each bit of the low byte has a tie-high and a tie-low cell, both placed
beside the register file, and its load is connected to one of them. A
metal-only fix moves the load of every bit that changes from the tie-low
cell's output to the tie-high cell's output, or back, and leaves the base
layers as they are. The cells and their names are given in the
specification (Herblay-RNC specification, Metal revision field).

Revision 2.2
------------

``rnc_chip_4lane_m2`` (release 2.4) is release 2.3 fixed in the metal
layers alone. It has the pins, TDM slots, SPI transactions, registers,
memory spaces, outputs, resets and update schedule of the derivative. Two
things differ:

- ``DIV`` rises at the end of the eighth clamped update in a row, from a
  hidden 3-bit count (Revision 2 registers). The count changes only in the
  cycle of an ``UPD`` event, is cleared by an update that is not clamped and
  by a write of 1 to ``STATUS[7]``, goes on counting while ``DIV`` is set,
  and is left as it is by a frame that is dropped or not started. The cases
  that meet in one cycle are in Requests that meet.
- ``ID`` reads 0x524E4424: major release 2 in bits [7:4] as in release
  2.3, and minor release 4 in bits [3:0] (Identifier from release 2.1).

For the same setup and frames the speaker words, clamps, coefficients and
lattice state equal those of release 2.3 until release 2.3 sets ``DIV``.
From the fourth clamped update in a row release 2.3 stops adapting and
mutes its speaker words, while release 2.4 goes on until the eighth.
