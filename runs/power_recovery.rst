Power recovery at idle (release 1.2, in progress)
=================================================

The top's units were put behind five branch gates with one registered
enable (commit 619faa7, :doc:`../doc/top`, "Branch gates"), and both levels
were built again from synthesis with the layout scripts of release 1.1,
unchanged. The figures below come from that build, on commit 2983c2e, and
from the own checks and sign-off runs on it.

Idle power
----------

``make check-idle-power`` at TT on the bench's workload, standard cells,
estimates from the typical-only SRAM views. Release 1.1's figures come from
its ECO layouts (rebuild of commit 3bcd02e) with the same check.

=====================================  ==============  ==============
figure                                 1.1             1.2 build
=====================================  ==============  ==============
full load                              52.337 mW       54.273 mW
idle                                   5.709 mW        0.492 mW
idle share                             10.91%          0.91%
top's clock buffers at idle            3.94 mW         0.22 mW
  trunk                                1.06 mW         0.11 mW
  configuration registers' branch      1.20 mW         0.015 mW
  merge's branch                       1.18 mW         0.012 mW
  assembler's branch                   0.33 mW         0.006 mW
  batch buffer's branch                0.11 mW         0.002 mW
  AHB slave (hclk)                     0.06 mW         0.06 mW
top's units at idle (cells)            1.58 mW         0.06 mW
views at idle                          0.18 mW         0.19 mW
top registers clocked at idle          771             32
=====================================  ==============  ==============

The idle goal (3.40 mW) is met. The full-load goal (no higher than 1.1's
52.34 mW) is missed by 1.94 mW: the gated branches have one more stage and
more tree buffers (130 in the merge's branch, 88 in the configuration
registers'), and hold repair after the tree added 4,232 hold buffers
against 2,689, because the gated branches arrive later than the free
registers. No second attempt was made.

Clock tree
----------

``make check-clocks`` on the same build: core skew over both levels 84.6 ps
at SS (1.1: 96.2 ps), the top's registers from 380.0 to 464.6 ps and the
views' from 409.8 to 448.1 ps, taps within 0.8 ps, insertion 464.6 ps. The
skew goal of 90 ps is met.

Sign-off
--------

``ccp_view`` passed its whole run (28 checks, setup +39.0 ps at SS, hold
+10.2 ps at FF). ``ccp_top`` failed one check, ``clocks``: the clock slew
at TT is 81.9 ps on 22 of 5,975 register clock pins (limit 60 ps), at
``u_assembler.current_prim[1]`` and its neighbours, which a fine gate
behind ``u_assembler_gate`` drives without a buffer. Its other 28 checks
passed (setup +161.5 ps at SS, hold +6.0 ps at FF). The tree script still
builds only the nets behind gates of more than 12 registers; behind the
coarse gates those nets now reach farther, so that rule must be revisited.

Not done
--------

No whole ``make signoff`` from a clean checkout, no hand-off of 1.2, no
flat timing, scan, reset or equivalence checks on the 1.2 layouts, and no
layout picture. The gating testbench outside the sign-off bench was being
written and is not part of this commit.
