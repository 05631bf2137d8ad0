Kaval-TDC interface
===================

Everything here is synchronous to the rising edge of ``clk``. A transfer on
a valid/ready link takes place at an edge where both valid and ready are
high. A valid, once raised, stays high with its data unchanged until the
transfer.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - side
     - function
   * - ``clk``
     - in
     - 1
     - west
     - the only functional clock, 75 MHz; 25 MHz in scan shift
   * - ``rst_n``
     - in
     - 1
     - west
     - synchronous reset, active low, at least 4 cycles
   * - ``cmd_valid``, ``cmd_ready``, ``cmd_data``
     - in, out, in
     - 1, 1, 32
     - west
     - command link from the sensor controller
   * - ``shot_start``
     - in
     - 1
     - west
     - one-cycle pulse that starts a frame
   * - ``ts_valid``, ``ts_ready``, ``ts_data``, ``ts_last``
     - out, in, out, out
     - 1, 1, 256, 1
     - south
     - timestamp stream to the histogram engine
   * - ``scan_en``
     - in
     - 1
     - west
     - scan shift enable; low in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 40, 40
     - west
     - scan chains: bits 0 to 7 the top's, bits 8 + 8q to 15 + 8q quadrant q's

Timestamp stream
~~~~~~~~~~~~~~~~

Beat i of a frame carries read i, that is row i / 8 and column pair k = i mod
8. Entry ``ts_data[64q + 32l + 31 : 64q + 32l]`` belongs to quadrant q and
lane l, which is column 16q + 2k + l. ``ts_last`` is high on beat 511 only,
and it is low whenever ``ts_valid`` is low.
Frames follow each other in the order of their shots, and the beats of a
frame in read order.

.. list-table::
   :header-rows: 1

   * - entry bits
     - field
   * - 31
     - hit
   * - 30
     - clip: the time was limited to 0 or to 2^30 - 1
   * - 29:0
     - time in units of 0.25 ps
   * - all
     - 0 for a pixel without a hit

The entry's arithmetic is given in the specification (Kaval-TDC
specification, pixel decode). With ``ts_ready`` high, a code strobe at edge 0
gives its beat at the ports after edge 11.

Command link
~~~~~~~~~~~~

A packet is a header word followed by the number of payload words that the
header gives.

.. list-table::
   :header-rows: 1

   * - header bits
     - field
   * - 31:24
     - opcode
   * - 23:16
     - payload length L, in words
   * - 15:0
     - argument

.. list-table::
   :header-rows: 1

   * - opcode
     - name
     - L
     - argument
     - payload
   * - 0x01
     - WRITE_REG
     - 1
     - register address
     - the register's new value, right-aligned
   * - 0x02
     - WRITE_CAL
     - 1 to 255
     - bits 10:9 quadrant, bits 8:0 first address; bits 15:11 ignored
     - L calibration words, to consecutive addresses, wrapping from 511 to 0
   * - 0x03
     - RLS_INIT
     - 0
     - ignored
     - none

Any other opcode, and a length that the opcode does not allow (WRITE_REG with
L other than 1, WRITE_CAL with L = 0, RLS_INIT with L other than 0), makes
the packet malformed. A malformed packet is consumed with its L payload
words and changes nothing, and the next word is taken as a header.

While ``rst_n`` is sampled low, ``cmd_ready`` is low from the third such
edge on, so a word can still be transferred at the first two. It stays low
until the third rising edge with ``rst_n`` sampled high, so the first word
after reset is transferred at the fourth such edge at the earliest. With the
RAM free, ``cmd_ready`` is low for the cycle after every calibration word, so
the words of a WRITE_CAL payload are taken at most every second cycle. It is
also low while a calibration word waits for its RAM (below). It is high at
every other time, so register writes, RLS initialise and malformed packets
never wait, except behind a calibration word.

Registers
~~~~~~~~~

The register address is the whole 16-bit argument. Unused bits of a payload
word are ignored. A write to an address not listed is consumed and changes
nothing.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - bits
     - reset value
     - function
   * - 0x0
     - ``REF_ROW``
     - 5:0
     - 0
     - row of the reference pixels
   * - 0x1
     - ``REF_DELAY``
     - 23:0
     - 400,000 (100 ns)
     - optical delay of the reference pixels, units of 0.25 ps
   * - 0x2
     - ``LAMBDA``
     - 14:0
     - 32,112 (lambda = 0.99)
     - forgetting factor is (32,768 + value) / 65,536
   * - 0x3
     - ``INIT_PERIOD``
     - 19:0
     - 128,000 (31.25 ps a step)
     - period given to every column by RLS initialise, units of 2^-12 ps
   * - 0x4
     - ``INIT_COVARIANCE``
     - 17:0
     - 40,000
     - covariance given by RLS initialise, units of 2^-40
   * - 0x5
     - ``ACQ_WINDOW``
     - 15:0
     - 80
     - cycles from ``shot`` to ``freeze``; 0 acts as 1

Calibration RAMs
~~~~~~~~~~~~~~~~

The calibration RAM of quadrant q holds one word per pixel pair at address
``{row[5:0], pair[2:0]}``. Bits 15:0 are lane 0's trim entry and bits 31:16
lane 1's. A trim entry holds the offset in bits 9:0 (signed, units of 2 ps)
and the gain in bits 15:10 (signed, units of 2^-10). The RAM contents are not
reset. The RAM reads words out in the readout and is written only through
WRITE_CAL.

Order where requests meet
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - register write during a frame
     - shadow value changes at once; used from the next frame start (the edge
       that launches a frame's first read); a write accepted at that edge
       waits for the frame after
   * - RLS initialise during a frame
     - applied at the next frame start, before the period table is loaded;
       an initialise accepted at the frame start or later is applied at the
       frame start after; two initialises before one frame start act once
   * - calibration write during a frame
     - the word waits in a one-word buffer and goes to the RAM at the edge
       after the frame's last read is launched; ``cmd_ready`` is low while
       the buffer is full, so the next word can be taken at the second edge
       after that launch; the frame uses the old word
   * - calibration write just before a frame
     - a word accepted at least two edges before the frame's first read is
       used by that frame; later, by the next
   * - ``shot_start`` while a frame is being acquired or read
     - ignored; no frame, no change to the frame in progress
   * - ``shot_start`` during reset or in the first two cycles after it
     - ignored; no frame
   * - ``shot_start`` after the last read of a frame, while its beats are
       still in flight
     - taken; the next frame's first read waits until at least 48 cycles
       after the previous frame's last read
   * - ``ts_ready`` low for any time
     - beats are held in order in the FIFO and the readout pauses; nothing
       is lost
   * - malformed packet
     - consumed with its announced payload, ignored
   * - ``rst_n`` low in the middle of a packet or frame
     - both are abandoned; beats in flight are discarded

Front-end pins
--------------

The front end is driven by the sequencer and samples its inputs at its clock
pin; codes appear 1.0 to 4.5 ns after that pin. Its internal clock latency is
0.9 ns. The select pins need 2.0 ns setup and 0.3 ns hold at its clock pin.

.. list-table::
   :header-rows: 1

   * - pin
     - dir (front end)
     - width
     - function
   * - ``clk``
     - in
     - 1
     - clock
   * - ``shot``
     - in
     - 1
     - one-cycle pulse: rings start and a new acquisition begins in any
       state, also when a reset of the block left a frame unread
   * - ``freeze``
     - in
     - 1
     - one-cycle pulse: acquisition ends; rings without a hit stop with
       count 1023
   * - ``read``, ``row``, ``pair``
     - in
     - 1, 6, 3
     - read request for one column pair of one row in every quadrant
   * - ``code``
     - out
     - 208
     - slot p = 2q + l at bits 26p + 25 to 26p: ``{count[9:0], tap[15:0]}``
   * - ``code_valid``
     - out
     - 1
     - high in the cycle after a read request was sampled
   * - ``VPWR``, ``VGND``
     - supply
     - 
     - 1.8 V, 15 mA

Quadrant ports
--------------

Every quadrant input and output is registered at the quadrant's edge.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - function
   * - ``clk``, ``rst_n``
     - in
     - 1, 1
     - clock; reset from the top's reset register, active low
   * - ``code_valid``
     - in
     - 1
     - a read's codes are present
   * - ``code_data``
     - in
     - 52
     - lane 0's slot in bits 25:0, lane 1's in bits 51:26
   * - ``code_row``, ``code_pair``
     - in
     - 6, 3
     - the read's row and column pair
   * - ``code_frame_start``
     - in
     - 1
     - high with the frame's first read
   * - ``cal_data``
     - in
     - 32
     - the read's calibration word, with the codes
   * - ``cfg_ref_row``, ``cfg_ref_delay``, ``cfg_lambda``
     - in
     - 6, 24, 15
     - active registers, stable during a frame
   * - ``cfg_init_period``, ``cfg_init_covariance``
     - in
     - 20, 18
     - active registers, stable during a frame
   * - ``cfg_rls_init``
     - in
     - 1
     - an RLS initialise is to be applied at this frame's start
   * - ``stamp_valid``
     - out
     - 1
     - the entries of one read are present, 8 cycles after its codes
   * - ``stamp_data``
     - out
     - 64
     - lane 0's entry in bits 31:0, lane 1's in bits 63:32
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 8, 8
     - scan
