Top level
=========

``ccp_top`` holds the logic that the four views share: the AHB-Lite slave
and the configuration registers, the batch buffer, the primitive assembler
with the broadcast pipeline, the merge with the view FIFOs, and the clock
and reset logic. Its ports and registers are specified in :doc:`interface`.
The AHB slave runs on ``hclk``. The other units run on ``clk``, each behind
a branch gate that closes when no batch is in flight. The four views run on
the gated H-tree clock.

=================  =================  ==============================================
instance           module             function
=================  =================  ==============================================
``u_clock_reset``  ccp_clock_reset    reset synchronizer, H-tree and branch gate
                                      enables, H-tree gate
``u_ahb_slave``    ccp_ahb_slave      AHB-Lite slave in ``hclk``, handshake
``u_cfg_regs``     ccp_cfg_regs       core side of the handshake, staging
                                      registers, CTRL, STATUS
``u_cfg_seq``      ccp_cfg_seq        commit into configuration beats
``u_batch_buf``    ccp_batch_buf      position skid, batch SRAMs, slot states
``u_assembler``    ccp_assembler      index skid, triangles, broadcast, credits,
                                      slot release
``u_merge``        ccp_merge          view FIFOs, header cursors, view mask, beat
                                      sequence, output register
``u_view0`` to 3   ccp_view           the partition
=================  =================  ==============================================

Every SRAM, clock gate and synchronizer sits behind a wrapper:
``ccp_sram_256x64`` (``u_batch_xy``, ``u_batch_zw``), ``ccp_rf_128x64``
(``u_fifo<v>_lo`` for bits 63:0 and ``u_fifo<v>_hi`` for bits 127:64 of
view ``v``), ``ccp_clock_gate`` and ``ccp_sync``.

Clocks and resets
-----------------

Reset synchronizer
~~~~~~~~~~~~~~~~~~

``rst_n`` clears the first two stages of ``ccp_reset_sync`` asynchronously.
Two plain flip-flops follow them, and the core reset is taken from the last
one, so the core reset is asserted two ``clk`` edges after ``rst_n`` falls
and released four or five edges after it rises, both on a clock edge. Every
register of the top, and the ``rst_n`` port of every view, takes this core
reset as a synchronous reset. With ``test_mode`` at 1 the core reset is
``rst_n`` itself.

A register ``core_up`` follows the core reset by one cycle, and the ready
registers of the batch buffer and the assembler load 1 only while it is 1.
These registers, and the output register of the merge, take the core reset
one edge after it is asserted, and a wake can raise ``branch_on`` at the
edge that asserts it. The top therefore masks the port handshakes and
``out_last`` with the core reset::

    pos_ready = position_ready && branch_on && core_rst_n
    idx_ready = index_ready && branch_on && core_rst_n
    out_valid = output_valid && core_rst_n
    out_last  = output_last && core_rst_n

``pos_ready``, ``idx_ready``, ``out_valid`` and ``out_last`` are 0 from the
edge that asserts the core reset. After its release the readies stay 0 for two more
cycles, one with the ready registers still cleared and one in which they
were loaded while ``core_up`` was 0.

H-tree gate
~~~~~~~~~~~

``u_clock_reset/u_htree_gate`` gates the clock of all four views. Its
enable ``htree_on`` is a register that is set during the core reset and
whenever one of these holds in the cycle before:

* a batch slot is not free, or the position skid holds a position,
* the assembler holds an index, a triangle or a beat, or a credit count is
  below 6,
* a commit is pending,
* a view FIFO is receiving, or holds part of a primitive,
* a view asserted ``busy`` (registered in the top).

``htree_on`` falls after 4 consecutive cycles in which none holds, so it
also stays on for 4 cycles after the core reset. The assembler issues a
beat only in a cycle in which ``htree_on`` is already 1, and the beat keeps
it on until the views have taken it. A view drives ``bc_credit`` and
``res_valid`` only while ``busy`` is 1, so the gate never stops a view
output in the middle of a pulse. The gate cell's test enable is
``test_mode``, which opens it in scan mode.

Branch gates
~~~~~~~~~~~~

The top's own units are clocked through five gates, each at the start of its
unit's branch of the tree:

=================================  ===========================================
gate                               registers behind it
=================================  ===========================================
``u_batch_gate``                   batch buffer
``u_assembler_gate``               assembler
``u_merge_gate``                   merge
``u_sequencer_gate``               configuration sequencer
``u_cfg_regs/u_staging_gate``      staging registers, word select, command
                                   select and read words of the configuration
                                   registers
=================================  ===========================================

The gates share one enable, ``branch_on``, a register in ``u_clock_reset``;
the staging gate takes a narrower one, below. ``branch_on`` is set during
the core reset and whenever one of these holds in the cycle before:

* one of the conditions that keep ``htree_on`` set,
* ``pos_valid`` or ``idx_valid`` is 1,
* the configuration registers hold an access, from the synchronized
  ``request`` until ``acknowledge`` has fallen again, also while an access
  whose request an AHB reset has cut is still being performed,
* a commit is pending or configuration beats are being sent,
* the merge holds a result or a beat for the output link.

``branch_on`` falls after 4 consecutive cycles in which none holds. The
gates are also open in every cycle of the core reset, so every register
behind them takes the reset, and ``scan_en`` opens them in shift. Their
enable changes only on a clock edge, so a gate never cuts a clock pulse.

The staging registers change only by an access, a configuration beat or the
core reset, so ``u_cfg_regs/u_staging_gate`` passes an edge only while the
branches run and one of these holds: an access (as above), a pending commit,
``beat_next`` (a configuration beat's word select is loaded; this covers the
last beat, which comes in the cycle after the sequencer has left its pending
state), or the core reset. Through a batch with no access or commit the
staging branch sleeps. Its enable comes from registers, and the gate latches
it while the clock is low, so it too never cuts a pulse.

These registers stay on the free-running clock, because they decide to wake
the branches or must see an event while the branches sleep: the reset
synchronizer, ``core_up``, the registered view ``busy`` bits, ``htree_on``,
``branch_on`` and their idle counters, the synchronizers of ``request`` and
``transfer_open``, the configuration registers that take and answer a
command (the command registers and their gate, ``execute``, ``respond``,
``acknowledge``, ``error``, ``open_at_reset``, ``cut_request``, the read
data and its gate), and the AHB slave in ``hclk``.

While ``branch_on`` is 0, ``pos_ready`` and ``idx_ready`` are 0. A valid
that rises while the branches sleep sets ``branch_on`` at the next edge, so
the first beat is taken one cycle later than with the branches running
(wake-up latency of one ``clk`` cycle, ready 0 in the first cycle of valid).
A beat in the cycle in which ``branch_on`` falls is not possible, because a
valid keeps it set. An AHB access costs no extra cycle: the staging
registers are written, and a commit is taken, two or more cycles after the
synchronized request, when ``branch_on`` is already 1. The merge holds no
result and ``out_valid`` is 0 while the branches sleep.

Configuration path
------------------

Handshake
~~~~~~~~~

Every NONSEQ or SEQ transfer that selects the slave crosses into the
``clk`` domain by a four-phase handshake. The slave loads the held address,
write flag and write data, raises ``request`` one ``hclk`` cycle later, and
waits for the synchronized ``acknowledge``. The core side synchronizes
``request``, copies the held registers into its command registers, performs
the access, and a cycle later raises ``acknowledge`` together with the read
data. The response and the read data stay unchanged until the next access.
Address bits 1:0 are ignored.

==================  =========  =================================================
signal              domain     meaning
==================  =========  =================================================
``request``         hclk       an access is held, reset by ``hresetn``
``hold_address``    hclk       word address (``haddr[11:2]``), never reset
``hold_write``      hclk       write flag, never reset
``hold_wdata``      hclk       write data, never reset
``acknowledge``     clk        the access is done, follows ``request``
``error``           clk        response of the last access
``read_data``       clk        read data of the last access
``transfer_open``   hclk       from the address phase until the slave is in
                               READY again, reset by ``hresetn``
==================  =========  =================================================

The slave's states are:

=============  ===============================================================
state          action
=============  ===============================================================
READY          ``hreadyout`` is 1. An address phase with a word size moves to
               DRAIN, any other size to ERROR_END.
DRAIN          Waits until the drain count is 0 and the synchronized
               ``acknowledge`` is 0, then loads the held registers.
RAISE          Raises ``request``.
WAIT_ACK       On the synchronized ``acknowledge``, lowers ``request`` and
               ends the transfer, or moves to ERROR_END on an error.
ERROR_END      Second cycle of an ERROR response.
=============  ===============================================================

The core refuses an access (ERROR response, no change) when it is a write
to a staging register or CTRL while a commit is pending, or when it belongs
to a transfer that was open at a core reset (see "Core reset"). A request
that the core sees during the core reset is answered with an error at once,
because ``acknowledge`` keeps following ``request`` through the reset.

AHB reset
~~~~~~~~~

``hresetn`` resets ``request`` and the slave's state but not the held
registers, so a request that it cuts finds its address and data unchanged
and lands whole or not at all. The drain count is set to 8 by ``hresetn``.
The first address phase after the reset is accepted at once and its data
phase waits out the drain. Counting ``hclk`` edges from the last one that
samples ``hresetn`` low (edge 0), the slave launches that transfer at edge 9
if the synchronized ``acknowledge`` that it sampled at edge 7 is 0, raises
``request`` at edge 10, and takes ``acknowledge`` as sampled at edge 9 or
later. An ``acknowledge`` that is high at edge 7 holds the launch until the
slave has seen it low. An old ``acknowledge`` therefore ends the new
transfer only if the slave samples it low at edge 7 and high at edge 9 or
later.

An ``acknowledge`` that was already high for the old request only falls, so
it is harmless. The old request can also still be performed, because it is
high for at least one ``hclk`` cycle and its rise can already be in the
synchronizer when ``hresetn`` cuts it. The first ``clk`` edge that sees it
comes at most one ``clk`` cycle after the rise. The core takes the command
two edges later and then waits for a cycle without a configuration beat. A
commit issues up to 6 beats in a row on the credits, so the access is
performed up to 9 cycles after that first edge, and ``acknowledge`` rises
11 cycles and falls 12 cycles after it. That is at most 13 ``clk`` cycles
less one ``hclk`` cycle after edge 0. The fall comes before edge 9 when 13
``clk`` cycles are shorter than 10 ``hclk`` cycles, that is for ``clk``
periods below 1.92 ns with ``hclk`` at 2.5 ns. The drain therefore holds
for ``clk`` periods up to 1.8 ns with ``hclk`` at 2.5 ns or slower, which
leaves at least 1.6 ns for the synchronizers and the clock-to-output
delays.

Core reset
~~~~~~~~~~

The slave's ``transfer_open`` is 1 from the address phase of a transfer
until the slave is back in READY. At every edge of the core reset the core
copies its synchronized value into ``open_at_reset``, so the last edge of
the reset decides. A transfer whose address phase came before ``rst_n``
fell has crossed by then. Counting from the first ``clk`` edge after the
fall (edge 0), the core registers see the reset at edges 2 and 3 at least,
and ``transfer_open`` reaches the synchronizer's output at edge 1, or at
edge 2 when the first stage resolves late. The core refuses the request of
a marked transfer, so a transfer in progress when the core reset is
asserted either took effect before the reset, which cleared it, or ends
with an ERROR response. Its request can also reach the core during the
reset, which answers it with an error at once.

``open_at_reset`` falls once the synchronized ``transfer_open`` is 0, which
happens in the READY cycle between two transfers. If ``hresetn`` has cut
the marked transfer, its request can still be seen high in that cycle. The
core then sets ``cut_request`` and refuses that request too, until it has
fallen. The core refuses no other request for the reset, so a transfer that starts once the core has left reset is
performed, and one that starts during the reset ends with ERROR or is
performed once the core is out of reset.

Staging registers and STATUS
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The 64 matrix words and the CULL and GUARD registers of the four views are
registers in ``ccp_cfg_regs``, cleared by the core reset. CULL holds bits
3:0 in release 1.0 and bits 4:0 in release 1.1, where bit 4 is CW, and the
configuration beat of CULL carries the same bits. One word multiplexer
serves both the configuration beats, which get the word of all four views at
one address, and AHB reads. Its select is a register loaded a cycle ahead,
because it fans out to every staging bit. A configuration beat entering the
pipeline has priority, and an access waits for a cycle without one. For a
read, the word of the addressed view, or STATUS, is registered behind the
word level of the multiplexer in the cycle of the access, the other three
views are cleared, and the read data is the OR of the four words in the next
cycle, when ``acknowledge`` rises. STATUS.BUSY is the OR of the batch
buffer, the assembler, the sending sequencer, the views' ``busy`` and the
merge.

Sequencer
~~~~~~~~~

A write of CTRL.COMMIT sets COMMIT_PENDING. The sequencer waits until no
batch is open at the index link and the assembler holds no index or
triangle, then offers the 18 words in address order, one beat each. The
assembler gives them priority over triangle beats, so they never fall
inside a triangle. COMMIT_PENDING falls when the last beat is issued. While
a commit is pending and no batch is open, ``idx_ready`` is 0.

Batch buffer
------------

Positions enter a two-entry skid, whose head drives the write data of both
batch SRAMs. ``position_ready``, the register behind ``pos_ready``, is 1
when the skid will have a free entry in the next cycle. A slot moves
through these states:

=========  ==============================================  ===================
state      meaning                                         left by
=========  ==============================================  ===================
FREE       empty                                           first position
FILLING    positions arriving                              ``pos_last`` or the
                                                           128th position
CLOSED     complete, indices not yet ended                 ``idx_last`` taken
ENDED      indices ended, results still in the views       slot release
=========  ==============================================  ===================

Slots fill in turn. A position is written at address {slot, vertex} of
``u_batch_xy`` (x, y) and ``u_batch_zw`` (z, w) when the fill slot is FREE
or FILLING and the assembler does not read in that cycle, so a read always
wins and the fill waits in the skid.

Assembler
---------

=============  ==================================  ==============================
stage          holds                               work
=============  ==================================  ==============================
index skid     two indices with their slot         ``idx_ready``
collector      up to two indices                   range check
formed         one triangle                        sent-vertex lookup
current        the triangle being issued           beat select, credits
issue          one beat                            batch SRAM address
read           one beat                            SRAM access
output         one beat and its position           SRAM output register,
                                                   configuration words
center         one copy per view                   drives that view's inputs
=============  ==================================  ==============================

An index is in range when bits 31:7 are 0 and bits 6:0 are below the
position count of its slot. A triangle is formed from three indices, or
from one or two when ``idx_last`` ends the batch early, and a formed
triangle with an index out of range or fewer than three indices is
discarded and counted in STATUS.DISCARDS. A valid triangle looks up the
sent-vertex bits of its slot (128 per slot), gets the next primitive ID and
sets the bits of its indices. A repeated index within one triangle is new
only at its first use. The sent-vertex bits of a slot are cleared when the
slot is released.

A beat is issued when ``htree_on`` is 1 and every view holds a credit. The
credit check is a register computed from the next credit counts. A new
vertex beat reads the batch SRAMs at the edge that ends the issue stage,
and the position is registered at the output stage, then in the center
copies, then in the views' input registers, 4 cycles after the read. The
center copy of view ``v`` carries bits 32v+31:32v of the configuration
words in bits 31:0.

Slot release
~~~~~~~~~~~~

When a batch's last index has been processed, the assembler records the
low 8 bits ``p`` of the ID of the batch's last broadcast primitive. The
merge counts, for each view, the primitives whose last result beat (the
header of a culled triangle, the third vertex of a kept one) has been
written into the FIFO. The slot is released when, for every view, that
count minus ``p + 1`` is below 128 modulo 256. Fewer than 128 primitives are
ever in flight in a view, so the comparison is exact. A batch without a
broadcast primitive releases its slot at once.

Merge
-----

Results of each view are registered in the top and written into that
view's FIFO (128 entries of 128 bits) in the next cycle. ``res_stop`` is
registered and is 1 when fewer than 8 entries are free. The free count
takes the oldest entry still needed (by the current or next plan, a queued
header or the header cursor), one cycle late, so it errs toward fewer free
entries. The view sends at most 4 beats after ``res_stop`` rises, and one
more can be in the input register, which the 8 free entries cover.

Header cursors
~~~~~~~~~~~~~~

Each FIFO has a cursor that reads headers ahead into a queue of 4. After
each header it reads the next entry, on the guess that the view culled the
triangle. When the header shows KEEP, that read and any read issued in the
same cycle are dropped and the cursor moves past the three vertex beats.
So a run of culled triangles is read at one header per cycle. The cursor
reads only when the FIFO's read port is free of vertex reads and the entry
has been written in an earlier cycle.

Decision and beat sequence
~~~~~~~~~~~~~~~~~~~~~~~~~~

When all four queues hold a header, the merge takes them together, builds
the view mask from the KEEP bits and compares the four tags with the low 8
bits of its 32-bit primitive counter. A mismatch sets STATUS.TAG_ERROR and
fails the assertion ``tag_order``. A primitive with an empty mask is
dropped. Any other becomes the next plan, which holds the primitive ID, the
mask, each view's flags and header address, and its first view.

The current plan issues one beat per cycle: a header beat built from the
plan, then the view's three vertex beats read from its FIFO, for each view
of the mask from view 0 upward. The next view and its FIFO address are
chosen one cycle ahead, and the next plan is loaded in the cycle of the
last beat of the current one, so no cycle is lost between views or between
primitives. Vertex beats of a view start once all three are in its FIFO, by
a flag that is one cycle old.

Output
~~~~~~

A beat read from a FIFO reaches the output register two cycles after it is
issued. The output register and a queue of three behind it give four
places: one for the beat on the output, two for the beats in flight, and
one because the count of free places that gates the issue is a register.
``out_ready`` only enables the load of the output register and moves the
queue pointers. The output register drives ``out_data`` directly, and
``out_valid`` and ``out_last`` through the core-reset mask (see "Reset
synchronizer").

Size and timing
---------------

Synthesized at SS (0.63 V, 100 C) against the functional constraints, with
the views as black boxes, registers kept and the units below kept as
hierarchy.

===================  ======  ==========  ==================================
unit                 cells   area (um2)  note
===================  ======  ==========  ==================================
ccp_ahb_slave           337        48.1
ccp_cfg_regs          8,146     1,203.2  2,336 staging bits, 128 read bits
ccp_cfg_seq              45         5.3
ccp_batch_buf           965     1,519.3  two 256x64 macros
ccp_assembler         4,816       692.1  256 sent-vertex bits
ccp_merge             7,739     3,320.7  eight 128x64 macros
ccp_clock_reset          40         6.3
top level glue           14         0.7
total                22,102     6,795.6  5,967 registers
===================  ======  ==========  ==================================

The table is that of release 1.0. Release 1.1 adds the four CW bits to the
staging registers.

The estimate of the layout met the 1.111 ns clock with 1 ps to spare. Synthesized for
the 1.000 ns clock of release 2.0, the top's estimate misses it by 5 ps,
which the layout's repairs close.
With ideal clocks and wires by fanout alone, before any buffering, the
worst slack is -79 ps, on the enable of the index skid behind
``idx_valid`` (450 ps input delay), whose fanout of 50 and 48 is left to
repair. Both macro models are typical-only, so every path through them is
an estimate that carries a 10% derate. The synthesized netlist is proved
equal to the RTL with the views as black boxes.
