Tag ECO 1: synthesis of the patched RTL
=======================================

The first step of the flow-table tag ECO synthesised the patched RTL
(``eco/tag_rtl.patch`` on release 1.0's ``rtl/``) with the release's flow
settings, to size the change before any layout work:

.. code-block:: text

   make eco-synth        (12 threads, 12:47 to 12:51 UTC)

Against release 1.0's synthesis (run 13, the same as run 12's):

.. code-block:: text

   unit           release 1.0   patched   change
   flow_table          11,747    20,524   +8,777   (both lanes)
   final_select        10,495    10,718     +223
   score_lane          14,333    13,993     -340
   inflight             6,763     6,795      +32
   other units         63,026    63,026        0
   total              106,364   115,056   +8,692   (+8.2%)
   flip-flops          10,053    11,365   +1,312

The 1,312 new flip-flops are the lane count of the specification (656 a
lane: the pending-queue tags, the write-buffer tags, the tag registered at F
into D0 and the alias bits). Release 1.0's synthesis already holds the 468
ingress tag flip-flops, which its floorplan stage removes as unloaded; the
patch loads them, so the placed block would gain 1,780 flip-flops (11,349 in
all), as the specification's tag section counts. The cell growth is larger
than the flip-flops suggest: each stored tag bit brings its write-enable
mux, and the write buffer's forwarding compares and selects 26 bits more per
entry.

At release 1.0's average cell area the added cells come to about 1,070 um2,
which would raise the routed utilization by about two points, from 54.9% to
about 57%. That is an
estimate from cell counts only; no placement of the change was made.

Not run: the layout ECO (bringing the changed logic into release 1.0's final
database, placing and clocking the new flip-flops by stagger group, routing and
repair), equivalence against the patched RTL, and the ``dromore-tag``
sign-off.
