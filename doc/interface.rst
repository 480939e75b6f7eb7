Interface
=========

Chiclayo-CCP takes positions and indices on its west edge, transforms,
clips and culls each triangle for four views, and sends the triangles that
survive out of its east edge in primitive order. Software loads each view's
matrix and cull controls over AHB-Lite on the south edge. This document
specifies what is seen at the ports of ``ccp_top`` and ``ccp_view`` and in
the software-visible registers. The arithmetic is specified in
:doc:`arithmetic`.

All FP32 vectors on the links are packed with ``x`` in bits 31:0, ``y`` in
63:32, ``z`` in 95:64 and ``w`` in 127:96.

Clocks and resets
-----------------

=========  =====  ============================================================
port       dir    use
=========  =====  ============================================================
clk        in     core clock, 1.000 ns (1.0 GHz, release 2.0)
rst_n      in     core reset, active low, asserted asynchronously
hclk       in     AHB-Lite clock, 2.5 ns (400 MHz), asynchronous to ``clk``
hresetn    in     AHB-Lite reset, active low, synchronous to ``hclk``
scan_en    in     scan shift enable, 0 in functional operation
test_mode  in     1 in scan modes, 0 in functional operation
=========  =====  ============================================================

The ports behave as specified for ``clk`` periods from 1.000 ns to 1.8 ns
and ``hclk`` periods of 2.5 ns or more, in any phase.

Every link on the west and east edges is sampled on the rising edge of
``clk``. A transfer takes place on a rising edge at which both valid and
ready are 1. A valid signal, once asserted, stays asserted with its data
unchanged until the transfer takes place.

At idle the top stops its own clocks (:doc:`top`, "Branch gates"). A
``pos_valid`` or ``idx_valid`` that rises then finds ready at 0 for one
cycle, so the first beat is taken one ``clk`` cycle later than on a running
core. The top is idle 4 cycles after the last batch has left, the views
have gone idle and no configuration access or commit is pending.

The core enters reset two ``clk`` edges after ``rst_n`` falls. ``rst_n`` is
released through a synchronizer and two further register stages, so the
core leaves reset four to five ``clk`` edges after ``rst_n`` rises.
``pos_ready``, ``idx_ready`` and ``out_valid`` are 0 while the core is in
reset, and ``pos_ready`` and ``idx_ready`` stay 0 in the two cycles after
it. ``hresetn`` is sampled by ``hclk`` like any other AHB input. ``hclk``
may stop between transfers once ``hresetn`` has been applied with ``hclk``
running. The links do not depend on it.

Position link
-------------

==========  =====  =====  ===============================================
port        dir    width  use
==========  =====  =====  ===============================================
pos_valid   in     1      a position is offered
pos_ready   out    1      the batch buffer takes it
pos_data    in     128    x, y, z, w in FP32
pos_last    in     1      the position is the last of its batch
==========  =====  =====  ===============================================

Positions fill batches of up to 128 positions. The first position after
reset, and the first after a closed batch, opens a batch. A batch is closed
by a position with ``pos_last`` or by its 128th position, so a 129th
position opens the next batch. The n-th position of a batch (from 0) has the
local index n. The buffer holds two batches. ``pos_ready`` is 0 while both
are in use. At other times it can fall for one cycle for each new vertex
that the broadcast reads from the batch buffer, because that read takes
precedence over a fill. The views' credits allow at most 6 such reads in a
row, so ``pos_ready`` stays 0 for at most 6 cycles in a row. No position is
lost or reordered.

Index link
----------

==========  =====  =====  ===============================================
port        dir    width  use
==========  =====  =====  ===============================================
idx_valid   in     1      an index is offered
idx_ready   out    1      the assembler takes it
idx_data    in     32     local index of a vertex in the batch
idx_last    in     1      the index is the last of its batch
==========  =====  =====  ===============================================

Indices are taken only for the oldest closed batch whose indices have not
ended, and ``idx_ready`` is 0 while there is none. Every three consecutive
indices of a batch form a triangle (a triangle list), in the order given.
The batch's indices end with the index that carries ``idx_last``.

An index is out of range when bits 31:7 are not all 0 or when it is not
below the number of positions in the batch. A triangle with an index out of
range is discarded. A batch whose last index leaves one or two indices
discarded as an incomplete triangle. Each discarded triangle increments
STATUS.DISCARDS. A discarded triangle is never broadcast and takes no
primitive ID.

The first index of a batch opens it for the assembler, and ``idx_last``
closes it. While a commit is pending and no batch is open, ``idx_ready``
stays 0 until the configuration has been sent.

Output link
-----------

==========  =====  =====  ===============================================
port        dir    width  use
==========  =====  =====  ===============================================
out_valid   out    1      a beat is offered
out_ready   in     1      the receiver takes it
out_data    out    128    header or vertex
out_last    out    1      last beat of a view-triangle
==========  =====  =====  ===============================================

Primitive IDs count the broadcast triangles from 0 after each core reset,
in the order of the index link, modulo ``2**32``. For each primitive, in ID
order, the view mask holds bit ``v`` when view ``v`` keeps the triangle
(see :doc:`arithmetic`, section "Cull decision"). A primitive with an empty
mask produces nothing. Otherwise, for every view ``v`` in the mask from view
0 upward, the link carries four beats: a header, then the view's transformed
vertices of the triangle's first, second and third index. ``out_last`` is 1
on the fourth beat and 0 while ``out_valid`` is 0, also during and after a
core reset. Vertex beats carry ``x'``, ``y'``, ``z'`` and ``w'``.

Header beat:

=======  ==========  ==================================================
bits     field       meaning
=======  ==========  ==================================================
31:0     PRIM        primitive ID
33:32    VIEW        view of the three vertex beats that follow
37:34    MASK        view mask of the primitive
38       BACK        the triangle is back-facing in the view: its
                     determinant is finite and negative, or finite
                     and positive when the view's CULL.CW is 1
39       DEGENERATE  the view's determinant is zero, NaN or
                     infinite
40       CLIP        a vertex lies outside a guard or depth plane
127:41   0
=======  ==========  ==================================================

While ``out_ready`` stays 1 and results are available, beats leave in
consecutive cycles, with no gap between views or between primitives. The
first beat after a core reset is always a header.

Configuration registers
-----------------------

The AHB-Lite slave decodes ``haddr[11:2]``. Every accepted transfer is an
aligned word, so ``haddr[1:0]`` are not read. Each view ``v`` has a block
of registers at ``0x080 * v``.

=============  =======  ===========  ===========================================
address        name     reset        contents
=============  =======  ===========  ===========================================
0x080*v+4*k    M        0            matrix word ``k = 4r + c``, FP32, k = 0..15
0x080*v+0x40   CULL     0            bit 0 BACK, 1 FRONT, 2 DEGENERATE, 3 REJECT,
                                     4 CW (release 1.1)
0x080*v+0x44   GUARD    0            bits 3:0 K, guard factor ``2**K``
0x200          CTRL     0            bit 0 COMMIT, write 1 to commit, reads 0
0x204          STATUS   0            read only, fields below
=============  =======  ===========  ===========================================

Unused bits of CULL and GUARD read as 0 and ignore writes. Release 1.0
has no CW, so bit 4 of CULL reads 0 and ignores writes there. Other
addresses read as 0 and ignore writes, with an OKAY response.

STATUS:

======  ==============  ==========================================================
bits    field           meaning
======  ==============  ==========================================================
0       BUSY            a batch holds a slot of the buffer (from its first position
                        until the slot is released), or a beat, triangle or result
                        is in flight anywhere in the core
1       COMMIT_PENDING  a commit has been written and its last configuration beat
                        has not yet been sent
2       TAG_ERROR       the merge found a view's primitive tag out of order
                        (sticky until core reset)
15:3                    reads 0
31:16   DISCARDS        discarded triangles since core reset, saturating at 0xFFFF
======  ==============  ==========================================================

The matrix, CULL and GUARD registers are staging registers. A view works
with its active copy, which changes only by a commit. A commit sends the
staging values of all four views to the views as configuration beats and is
applied at the first batch boundary after it reaches the core, or at once if
no batch is open. Every triangle broadcast after the configuration beats
uses the new values, and every triangle broadcast before them uses the old
ones. A view applies the new values only after all earlier triangles have
written their headers, so no triangle mixes two configurations. A commit
whose OKAY response was received while STATUS.BUSY was 0, or before the
first index of a batch was offered, applies to that batch and all later
ones.

AHB-Lite transfers
------------------

Every NONSEQ or SEQ transfer with ``hsel`` high crosses into the core by a
four-phase handshake, with the address and data held, and ends after a
number of wait states that depends on the clock phases. IDLE and BUSY
transfers get a zero-wait OKAY response, so only ``htrans[1]`` is read.
``hburst`` and ``hprot`` are ignored.

An ERROR response (two cycles, as AHB-Lite requires) is given, and nothing
changes, for:

* a transfer whose ``hsize`` is not a word (``3'b010``),
* a write to a staging register or CTRL while STATUS.COMMIT_PENDING is 1.

A transfer that starts during a core reset, or is in progress when it is
asserted, can also end with an ERROR response (see "Resets").

A write takes effect in the core entirely or not at all.

Resets
------

A reset of one domain alone is allowed at any time.

A core reset (``rst_n``) empties the batch buffer, the assembler, the
broadcast pipeline, the views and the result FIFOs, and drops every
primitive in flight. It clears the staging registers, the views' active
configuration, STATUS, the primitive ID and any pending commit. Software
must load and commit the configuration again. A transfer that starts
during the core reset can end with an ERROR response and no effect, and
transfers that start after the core has left reset are performed. An AHB
transfer that is in progress when the core reset is asserted ends with
either an OKAY response (it took effect before the reset, which then
cleared it) or an ERROR response (it had no effect), and never hangs.

An AHB reset (``hresetn``) clears the slave and its side of the handshake.
The core keeps its staging registers, the views' configuration and all
traffic. A write whose handshake had started either lands in the core whole
or not at all. After ``hresetn`` rises, the first transfer is accepted in
the first cycle, and its data phase waits until the handshake from before
the reset, if any, has finished. With the clock periods given in "Clocks
and resets", it therefore never receives another transfer's acknowledge or
data.

Collisions
----------

==============================================  ================================================
requests                                        outcome
==============================================  ================================================
fill and broadcast read on the batch SRAMs      the read wins, and the fill waits one cycle
                                                for each read
store write and cull or result read in a view   a read returns the newest transform of that
                                                local index broadcast before the reading triangle
staging write while a commit is pending         ERROR response, no change
commit while a batch is open                    applied after the batch's last index
AHB transfer during a core reset                ERROR response and no change, or performed
                                                once the core is out of reset (see "Resets")
two views' results for one primitive            emitted in view order 0 to 3
==============================================  ================================================

Error cases
-----------

=====================================  ====================================================
case                                   outcome
=====================================  ====================================================
index out of range                     triangle discarded, DISCARDS + 1, no ID taken
incomplete last triangle               discarded, DISCARDS + 1, no ID taken
batch with no valid triangle           batch ends at ``idx_last``, slot freed at once
more than 128 positions                the 129th opens the next batch
NaN or denormal input                  per :doc:`arithmetic`
zero, NaN or infinite determinant      DEGENERATE, culled if CULL.DEGENERATE is 1
primitive tag out of order in a FIFO   STATUS.TAG_ERROR set, output continues
=====================================  ====================================================

Release 2.2 changed the rule for an infinite determinant, which up to
release 2.1 was front- or back-facing by its sign (:doc:`arithmetic`,
"Determinant").

Partition ports
---------------

``ccp_view`` is placed four times. Every output comes straight from a
register, and every input is registered before use.

===========  =====  =====  ===========================================================
port         dir    width  use
===========  =====  =====  ===========================================================
clk          in     1      view clock, the view's clock tap
rst_n        in     1      synchronized core reset, active low, synchronous
bc_valid     in     1      broadcast beat
bc_position  in     128    position of a new vertex, or configuration word in 31:0
bc_index     in     8      local index {slot, vertex}, or configuration word address
bc_prim      in     8      low bits of the primitive ID
bc_kind      in     2      0 reused vertex, 1 new vertex, 2 configuration
bc_credit    out    1      one input queue entry freed (one-cycle pulse)
res_valid    out    1      result beat toward the view's FIFO
res_data     out    128    result header or vertex
res_stop     in     1      the view's FIFO has fewer than 8 free entries
busy         out    1      the view holds work, or drives ``bc_credit`` or ``res_valid``
scan_en      in     1      scan shift enable
test_mode    in     1      scan mode
scan_in      in     4      scan chain inputs
scan_out     out    4      scan chain outputs
===========  =====  =====  ===========================================================

Broadcast beats
~~~~~~~~~~~~~~~

The top sends the same beat to all four views in the same cycle. A triangle
is three consecutive vertex beats (kind 0 or 1), one for each index in
order, all with the triangle's ``bc_prim``. A new vertex beat (kind 1)
carries the position, read from the batch buffer, and is sent for the first
use of a local index in its batch. A reused vertex beat (kind 0) carries no
position. A configuration beat (kind 2) carries, in ``bc_position[31:0]``,
the word of this view at word address ``bc_index`` (0 to 15 matrix, 16
CULL, 17 GUARD). Bits 127:32 of a configuration beat are ignored. A commit
sends 18 configuration beats in address order, never inside a triangle.

Each view has an input queue of 6 beats. After a core reset the top holds 6
credits for each view. It sends a beat only when every view has a credit,
and a view returns one ``bc_credit`` pulse for each queue entry that it
frees.

Result beats
~~~~~~~~~~~~

A view sends, for every triangle in broadcast order, one header beat and, if
it keeps the triangle, the three transformed vertices in index order. A view
applies a configuration beat only after every earlier triangle has sent its
header.

=======  ==========  ==================================================
bits     field       meaning
=======  ==========  ==================================================
7:0      TAG         ``bc_prim`` of the triangle
8        KEEP        the view keeps the triangle
9        BACK        determinant finite and negative (positive with
                     CW)
10       DEGENERATE  determinant zero, NaN or infinite
11       CLIP        a vertex lies outside a guard or depth plane
127:12   0
=======  ==========  ==================================================

A view sends no beat in a cycle in which it has seen ``res_stop`` high in
its input register, so at most 4 beats follow the cycle in which
``res_stop`` rises.

``busy`` is 1 in every cycle in which the view holds a beat in its queue, a
task or a result, or drives ``bc_credit`` or ``res_valid``. A beat in the
view's input register is not counted, because the top holds one of its
credits in that cycle.

Scan
----

With ``test_mode`` at 1 the reset synchronizer is bypassed and every clock
gate is open. ``ccp_top`` has 20 chains. Chains 0 to 15 are the views'
chains (``4 * v + i`` for chain ``i`` of ``u_view<v>``), brought out
unchanged. Chains 16 to 18 hold the top's ``clk`` registers and chain 19
its ``hclk`` registers. The chains are stitched in the layout, so in the RTL
``scan_out`` is driven to 0.
