=====================
Monarch-IMD interface
=====================

1. Ports
========

Monarch-IMD has three data ports on the core clock and one AXI4-Lite slave on
the configuration clock. Motion search sends jobs on the job port (north edge),
a DMA engine loads the superblock and reference windows on the tile port (west
edge), and the entropy packer takes decision records from the decision port
(east edge). The register bank sits on the south edge. Every port transfers a
word at a rising edge of its clock at which valid and ready are both high.
Every output comes from a register. The ports are listed below.

==================  =====  =====  ===========  ==========================================================
Port                Dir    Width  Clock        Description
==================  =====  =====  ===========  ==========================================================
``clk``             in     1                   Core clock, 909 ps
``rst_n``           in     1                   Core reset, active low, synchronized inside
``cfg_clk``         in     1                   Configuration clock, ``clk`` divided by two, edges aligned
``cfg_rst_n``       in     1                   Configuration reset, active low (AXI ARESETn)
``scan_mode``       in     1                   Test mode, 0 in functional mode
``scan_en``         in     1                   Scan shift enable, 0 in functional mode
``scan_in``         in     8                   Scan chain inputs
``scan_out``        out    8                   Scan chain outputs, last flop of each chain
``job_valid``       in     1      ``clk``      Job word valid
``job_ready``       out    1      ``clk``      Job word ready
``job_data``        in     64     ``clk``      Job word (section 2)
``tile_valid``      in     1      ``clk``      Tile beat valid
``tile_ready``      out    1      ``clk``      Tile beat ready
``tile_addr``       in     12     ``clk``      Tile beat address (section 3)
``tile_data``       in     128    ``clk``      Tile beat data, 16 pixels or a command
``dec_valid``       out    1      ``clk``      Decision record valid
``dec_ready``       in     1      ``clk``      Decision record ready
``dec_data``        out    64     ``clk``      Decision record (section 5)
``s_axi_awvalid``   in     1      ``cfg_clk``  Write address valid
``s_axi_awready``   out    1      ``cfg_clk``  Write address ready
``s_axi_awaddr``    in     12     ``cfg_clk``  Write byte address
``s_axi_wvalid``    in     1      ``cfg_clk``  Write data valid
``s_axi_wready``    out    1      ``cfg_clk``  Write data ready
``s_axi_wdata``     in     32     ``cfg_clk``  Write data
``s_axi_wstrb``     in     4      ``cfg_clk``  Write byte strobes
``s_axi_bvalid``    out    1      ``cfg_clk``  Write response valid
``s_axi_bready``    in     1      ``cfg_clk``  Write response ready
``s_axi_bresp``     out    2      ``cfg_clk``  Write response, OKAY (0) or SLVERR (2)
``s_axi_arvalid``   in     1      ``cfg_clk``  Read address valid
``s_axi_arready``   out    1      ``cfg_clk``  Read address ready
``s_axi_araddr``    in     12     ``cfg_clk``  Read byte address
``s_axi_rvalid``    out    1      ``cfg_clk``  Read data valid
``s_axi_rready``    in     1      ``cfg_clk``  Read data ready
``s_axi_rdata``     out    32     ``cfg_clk``  Read data
``s_axi_rresp``     out    2      ``cfg_clk``  Read response, OKAY (0) or SLVERR (2)
==================  =====  =====  ===========  ==========================================================

The AXI4-Lite slave has no PROT signals. The ready outputs ``job_ready``,
``tile_ready``, ``s_axi_awready``, ``s_axi_wready`` and ``s_axi_arready`` are
registers that say whether the unit will take a word at the next edge. The ready
inputs ``dec_ready``, ``s_axi_bready`` and ``s_axi_rready`` act on their output
registers at the same edge, so a word is offered again only if it was not taken.
A valid input may be raised or lowered at any edge that does not complete a
transfer.

2. Job port
===========

2.1 Job words
-------------

A job is a header word followed by one candidate word for each bit set in the
header's candidate mask, in ascending candidate number. Bit 63 of every word is
the header flag. The header is laid out as follows.

=======  ============  ============================================================
Bits     Field         Meaning
=======  ============  ============================================================
63       header        1
62       first         First job of its window
61       last          Last job of its window
60:57    window        Window number, compared only on first-of-window headers
56:53    size          Block size code (table below)
52:50    brow          Block row in 8-pixel units (by = 8 x brow)
49:47    bcol          Block column in 8-pixel units (bx = 8 x bcol)
46:39    mask          Candidate mask, bit c set when candidate c is present
38:28    dc_q          DC quantizer step
27:17    ac_q          AC quantizer step
16       reserved      Ignored, sent as 0
15:0     rdmult        RD multiplier
=======  ============  ============================================================

The size codes give the block width first, as shown below. Codes 10 to 15 are
reserved.

====  ======  ====  ======  ====  ======  ====  ======  ====  ======
Code  W x H   Code  W x H   Code  W x H   Code  W x H   Code  W x H
====  ======  ====  ======  ====  ======  ====  ======  ====  ======
0     8x8     2     16x8    4     16x32   6     32x32   8     64x32
1     8x16    3     16x16   5     32x16   7     32x64   9     64x64
====  ======  ====  ======  ====  ======  ====  ======  ====  ======

Candidate c is 4 x ref + mode, with ref 0 last and 1 golden, and mode 0 zero,
1 nearest, 2 near and 3 new. The candidate word is laid out as follows.

=======  ============  ============================================================
Bits     Field         Meaning
=======  ============  ============================================================
63       header        0
62:60    reserved      Ignored
59:48    mv_row        Vertical vector, 12-bit two's complement, eighth pixel
47:36    mv_col        Horizontal vector, 12-bit two's complement, eighth pixel
35:16    reserved      Ignored
15:0     rate          Signaling rate in 1/512 bit
=======  ============  ============================================================

A zero-mode candidate uses the vector (0, 0) whatever its word holds.

2.2 Job assembly
----------------

A two-word input buffer precedes the job queue, which holds the job being
assembled and one complete job. ``job_ready`` is low while the buffer is full.
The words are assembled by these rules:

* A job is complete when its last candidate word is taken, or with an empty
  mask when its header is taken.
* A header that arrives before the current job is complete ends that job. The
  partial job is discarded without a record and counted in JOBS_DISCARDED, and
  the new header starts a new job.
* A candidate word that arrives with no job open is discarded and counted in
  JOBS_DISCARDED.
* After a core reset every word is discarded and counted in JOBS_DISCARDED
  until a header flagged first-of-window arrives. A discarded header is still
  counted in JOBS.
* CONFIG and THRESH are sampled at the edge that takes the header and belong
  to that job until its record is made.

3. Tile port
============

3.1 Addresses and beats
-----------------------

Each beat carries 16 pixels of one row, or a command. The address is decoded as
follows.

==========  ========  ==============================================================
Bits        Field     Meaning
==========  ========  ==============================================================
11:10       window    0 source, 1 last reference, 2 golden reference, 3 command
9:3         row       Row in the window, 0 to 127 (source 0 to 63)
2:0         group     16-pixel column group, 0 to 7 (source 0 to 3)
==========  ========  ==============================================================

Pixel i of a beat is ``tile_data[8i+7:8i]`` and lies in column 16 x group + i.
Reference window pixel (r, c) is frame pixel (sb_y - 32 + r, sb_x - 32 + c)
for the superblock at (sb_x, sb_y), and source pixel (r, c) is the
superblock's own pixel (r, c). The unit does not look at frame edges, so the
DMA supplies whatever padding the encoder uses. A beat with window 3 is a
command, decoded as shown below. The other address and data bits of a command
are ignored.

====================  ===================  ================================================
``tile_data[3:0]``    Command              Other fields
====================  ===================  ================================================
1                     Window start         ``tile_data[11:8]`` window number
2                     Window complete
other                 None                 Discarded and counted in BEATS_DISCARDED
====================  ===================  ================================================

3.2 Window states
-----------------

The tile port keeps one window state (idle, loading or held) and the window
number of the last start command. The outcome of each beat taken from the input
buffer depends on the state, as shown below.

===========  ===========================================  =============================================  ==============================
Beat         Idle                                         Loading                                        Held
===========  ===========================================  =============================================  ==============================
Start N      Loading, number N                            Loading restarts with number N                 Waits
Complete     Discarded, counted in BEATS_DISCARDED        Held                                           Waits
Other code   Discarded, counted in BEATS_DISCARDED        Discarded, counted in BEATS_DISCARDED          Waits
Pixels       Discarded, counted in BEATS_DISCARDED        Written                                        Waits
===========  ===========================================  =============================================  ==============================

A source beat with row 64 or more, or group 4 or more, is taken while loading
but dropped and counted in BEATS_DROPPED. A restart keeps the pixels already
written until beats of the new window overwrite them. A beat that waits is
neither consumed nor counted. It stays at the head of the two-entry input
buffer until the window is released, and ``tile_ready`` falls once the buffer
is full. Beats are never lost or reordered. A release returns the state to idle,
so the beats that follow a held window must begin with a start command.

The window is released when the record of the job flagged last-of-window is
taken at the decision port, or when a first-of-window job drops or closes it
(section 4).
A full load is a start command, 256 source beats, 1,024 beats of each reference
window and a complete command (2,306 beats).

4. Window framing
=================

Jobs run in the order they complete at the job port. A held window that no job
has used yet is fresh. A window is open for jobs from the start of the first
job that runs in it until the start of its last-of-window job, or until a
first-of-window job of another number closes it. The job at the head of the
queue is handled as shown below, in the order of the rows.

==========================================  ===================================================================
Condition                                   Outcome
==========================================  ===================================================================
Discarding after an older window            Discarded and counted, discarding ends after a last-of-window job
Window open, first-of-window, d = 1 to 15   The window closes for jobs and is released (counted in
                                            WINDOWS_DROPPED) once every evaluation started in it has ended.
                                            The job stays at the head and is handled by the rows below
Window open                                 Starts in the open window. If it is flagged first-of-window, one
                                            event is also counted in JOBS_DISCARDED
Not first-of-window                         Discarded and counted in JOBS_DISCARDED
First-of-window, no fresh held window       Waits
d = 0                                       Starts, the window is now used and open
d = 1 to 7                                  The held window is dropped (released, counted in WINDOWS_DROPPED),
                                            and the job keeps waiting for the next fresh window
d = 8 to 15                                 Discarded and counted, and discarding starts unless the job is
                                            also flagged last-of-window
==========================================  ===================================================================

Here d = (job window number - held window number) mod 16. Discarded jobs give
no record. While discarding, each job up to and including the next
last-of-window job is discarded and counted, including jobs flagged
first-of-window. When a last-of-window job starts, the window closes for jobs,
and it stays held until that job's record is taken. The next first-of-window
job therefore waits for that release and a new window-complete.

A first-of-window job of another number closes the open window in the same
way, for example after the window's last-of-window job was cut short at the
job port (section 2.2). No record is then due to release the window, so it is
released as soon as the jobs started in it no longer read it, and the job
waits for the next fresh window. Records of those jobs may still be in the
record FIFO at the release.

A started job gives exactly one record, computed as in the Monarch-IMD
specification, section 3. A job whose size code is reserved, or whose block
leaves the superblock, starts and gives a record with found = 0, and its window
flags act as for any other job. A job starts only when a record slot is free.

5. Decision port
================

Records leave in job order through a record FIFO of four entries, the record
offered on ``dec_data`` included. ``dec_valid`` stays high, and ``dec_data``
unchanged, until the record is taken. Because a job
starts only when a slot is guaranteed, the datapath never stalls on
``dec_ready``. A stalled decision port does stall the window release, and with
it the tile port. ``dec_data`` is defined only while ``dec_valid`` is high. The
record is laid out as follows.

=======  =========  =================================================================
Bits     Field      Meaning
=======  =========  =================================================================
63       found      1 when at least one evaluation ran
62       ref        Reference, 0 last, 1 golden
61:60    mode       0 zero, 1 nearest, 2 near, 3 new
59:58    filter     0 regular, 1 smooth, 2 sharp
57:56    tx         Transform size, 0 8x8, 1 16x16, 2 32x32
55       skip       1 when the block is coded as skipped
54:43    mv_row     Vector of the winner, 0 for zero mode
42:31    mv_col     Vector of the winner, 0 for zero mode
30:0     cost       RD cost, saturated to 2^31 - 1
=======  =========  =================================================================

With found = 0 every other bit is 0.

6. Register bank
================

6.1 AXI4-Lite transfers
-----------------------

The slave takes one write and one read at a time, and the two are independent.

* ``s_axi_awready`` and ``s_axi_wready`` are each high while the slave holds no
  address (or data) of a write and no write response is pending.
* The write is performed at the first ``cfg_clk`` edge at which both the
  address and the data are held, that is, one edge after the later of the two
  transfers. ``s_axi_bvalid`` is high from that edge until the edge that
  transfers the response.
* ``s_axi_arready`` is high while no read is pending. The data and response are
  sampled at the edge that takes the address, and ``s_axi_rvalid`` is high from
  that edge until the edge that transfers the data.

Byte addresses are 12 bits wide, and bits 1:0 are ignored. Writes honour
``s_axi_wstrb`` per byte, and bits without a field read 0. A write to a
read-only register is ignored with OKAY. Any address not in the map reads 0 and
answers SLVERR for reads and writes.

6.2 Register map
----------------

The registers are listed below. CONFIG and THRESH live in the ``cfg_clk``
domain and are cleared only by the configuration reset. The counters live in
the ``clk`` domain, are 32 bits wide, wrap, and are cleared only by the core
reset.

=======  ===============  ======  ============  ===========================================================================
Address  Name             Access  Reset         Content
=======  ===============  ======  ============  ===========================================================================
0x000    ID               RO                    [31:16] revision 0x0001, [7:0] ``LANES``
0x004    CONFIG           RW      0x00000FFF    Candidate and mode enables (below)
0x008    THRESH           RW      0x00000266    Skip and transform shifts (below)
0x00C    STATUS           RO                    Window and queue state (below)
0x020    JOBS             RO      0             Header words passed on by the job input buffer
0x024    RECORDS          RO      0             Records taken at the decision port
0x028    EVALS            RO      0             Evaluations started
0x02C    OUT_OF_WINDOW    RO      0             Candidates rejected by the window check
0x030    BEATS_DROPPED    RO      0             Source beats outside the superblock
0x034    BEATS_DISCARDED  RO      0             Beats with no window loading, unknown commands
0x038    JOBS_DISCARDED   RO      0             Job framing events
0x03C    WINDOWS_DROPPED  RO      0             Held windows released because a first-of-window job carried another number
=======  ===============  ======  ============  ===========================================================================

The fields of CONFIG, THRESH and STATUS are given below.

========  ===========  =========  ======================================================
Register  Bits         Field      Meaning
========  ===========  =========  ======================================================
CONFIG    7:0          cand_en    Bit c enables candidate c
CONFIG    8            smooth_en  New sub-pixel candidates also run the smooth kernel
CONFIG    9            sharp_en   New sub-pixel candidates also run the sharp kernel
CONFIG    10           skip_en    Skip may be set
CONFIG    11           txsel_en   The largest transform may be chosen
THRESH    3:0          dc_shift   DC threshold shift
THRESH    7:4          ac_shift   AC threshold shift
THRESH    11:8         tx_shift   Transform choice shift
STATUS    1:0          window     Window state, 0 idle, 1 loading, 2 held
STATUS    7:4          number     Window number of the last start command
STATUS    8            open       A window is open for jobs
STATUS    9            queued     A complete job waits in the job queue to start
========  ===========  =========  ======================================================

6.3 Counted events
------------------

Each counter counts the events listed below, once per event.

================  ==========================================================================
Counter           Events
================  ==========================================================================
JOBS              Every word with bit 63 set that leaves the job input buffer, discarded
                  or not
RECORDS           Every record taken at the decision port
EVALS             Every evaluation (candidate and kernel) that starts
OUT_OF_WINDOW     Every present and enabled candidate of a started job that fails the window
                  check. Jobs with a reserved size or a block outside the superblock add none
BEATS_DROPPED     Every source beat with row 64 or more, or group 4 or more, taken while loading
BEATS_DISCARDED   Every pixel beat or complete command taken while idle, and every command
                  with an unknown code
JOBS_DISCARDED    Every word leaving the job input buffer that is discarded after a core
                  reset, every candidate word leaving it with no job open, every partial
                  job ended by a header, every complete job discarded by the window
                  framing, and every first-of-window job that runs in an open window
WINDOWS_DROPPED   Every held window released because a first-of-window job carried another
                  number, unused (d = 1 to 7) or open (section 4)
================  ==========================================================================

Counter values are compared once the traffic has drained (no job queued, no
record pending, the tile input buffer empty). A read counts the events up to
the second ``clk`` edge before the edge that takes the address.

7. Requests that meet
=====================

Where two requests can meet on one resource, the outcome is fixed as shown
below.

=====================================================  ==========================================================================
Case                                                   Outcome
=====================================================  ==========================================================================
Tile beats and jobs at the same time                   The order between the two ports is free. The SRAMs are written only while
                                                       loading and read only while held, so the records do not depend on it
Job offered before its window is loaded                The job waits and ``job_ready`` falls when the queue is full
Window complete followed at once by the next           The beats wait in the input buffer and are written in order after the
window's beats                                         release
Start command while loading                            Loading restarts with the new number
Start command while held                               Waits like any other beat
Decision port stalled                                  Records collect in the FIFO, jobs stop when no slot is free, and the
                                                       release waits for the last-of-window record
Header before the job is complete                      The partial job is discarded and counted, the header starts a new job
Candidate word with no job open                        Discarded and counted
Job without the first flag and no window open          Discarded and counted
First-of-window job while a window is open             With the open window's number it runs there and counts one event in
                                                       JOBS_DISCARDED. With another number the window closes and is released
                                                       once the jobs started in it have ended their evaluations (counted in
                                                       WINDOWS_DROPPED), and the job waits for the next fresh window
Window numbers differ                                  Section 4 (held window dropped for d = 1 to 7, job discarded for 8 to 15)
Reserved size code, or block outside the superblock    Record with found = 0, no evaluation, nothing counted in OUT_OF_WINDOW
Empty candidate mask                                   The job is complete on its header and gives a record with found = 0
Candidate present but disabled                         Not evaluated and not counted
AXI read and write of one register in the same cycle   A read taken at or before the edge that performs the write returns the
                                                       old value, a read taken later returns the new value
Write address and data in different cycles             Either order, the write is performed one edge after the later one
Register written while a job runs                      The job keeps the values sampled at its header. A header taken at the edge
                                                       that performs the write samples the old value
Counter event at the edge that takes a read            The read returns the count before that event
=====================================================  ==========================================================================

8. Resets
=========

8.1 Reset timing
----------------

Each reset port is synchronized by its own clock. Let e1 be the first rising
edge of the domain's clock that samples the reset port low. The handshake
outputs of the domain are low after edge e3, and a transfer at e3 itself still
takes place. The rest of the domain's logic is reset at e4 and at every later
edge while the reset is held. On release, with e1 the first edge that samples
the port high, the handshake outputs may rise after e3 and the logic runs
normally from e4, so a transfer at e4 is taken. No port therefore takes a
transfer while the logic behind it is in reset. The handshake outputs of each
domain are listed below.

=============  =============  ==============================================================
Reset          Clock          Handshake outputs
=============  =============  ==============================================================
``rst_n``      ``clk``        ``job_ready``, ``tile_ready``, ``dec_valid``
``cfg_rst_n``  ``cfg_clk``    ``s_axi_awready``, ``s_axi_wready``, ``s_axi_bvalid``,
                              ``s_axi_arready``, ``s_axi_rvalid``
=============  =============  ==============================================================

8.2 Core reset alone
--------------------

A core reset during traffic has the outcomes listed below.

==========================  ==========================================================================
Item                        Outcome
==========================  ==========================================================================
Job words                   Queued words and jobs in progress are lost, including words taken at e3,
                            and a lost job gives no record. After release the port discards words
                            until a first-of-window header
Tile beats                  Pixel beats taken at e1 or later, or waiting in the input buffer for a
                            release at e1 or later, may or may not reach the SRAMs. Earlier pixel
                            beats are written. The window state
                            returns to idle with number 0, and the port discards beats until a start
                            command
Records                     A record taken at e3 or earlier is delivered. Records still in the FIFO
                            are lost
SRAM contents               Kept. A held window must be framed again by a start and a complete command
                            before jobs run, and rows that were being written must be loaded again
Counters                    Read 0 when the read is taken after e4. A read taken at e4 returns the
                            count before the reset
CONFIG, THRESH and AXI      Not affected
==========================  ==========================================================================

8.3 Configuration reset alone
-----------------------------

A configuration reset returns CONFIG and THRESH to their reset values at e4 of
``cfg_clk`` and drops any AXI transaction in flight. A write response or read
data taken at e3 or earlier is delivered. The master is reset with the slave,
as AXI4-Lite requires, so nothing is replayed. Jobs already taken keep the
values sampled at their headers, and a header taken at e1 to e4 samples the
values held before e1, those of a write performed at e1 to e3, or the reset
values. The core, the counters and the data ports
are not affected.

8.4 First cycle after a reset
-----------------------------

After a core reset the job and tile ports first show ready after e3 of the
release, and a word offered at e4 is taken. A first-of-window header and a
window start command are both accepted at e4, and ``dec_valid`` stays low until
the first record. After a configuration reset the AXI readies rise after e3 and
a write or read at e4 is taken. A read at e4 returns the reset value, and the
ID register reads ``LANES`` in bits 7:0.
