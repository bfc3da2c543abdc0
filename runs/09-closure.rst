Closure of the signed-off revisions
===================================

A reading of the signed-off block and both ECO revisions found five items
that the requirements ask for and no check held. Each is fixed at its cause
and has a row in the design review (cases 19 to 23). The clock trees have a
record of their own (Clock trees from a plan) and ECO 1's new patch is in
the ECO record.

Locked limits
-------------

The locked limits now give a ceiling of 62,000 synthesized cells, twice the
specification's 31,000, and a goal on the die area of the frozen outline
(2,926,800 to 2,927,800 um2). The project's copy was brought to the lock
and the pending row on the old 76,000-cell figure was removed, since no
requirement is misstated any more. ``signoff lock`` passes, and the block's
sign-off measures 31,177 synthesized cells and 2,927,310 um2.

ECO size as one count
---------------------

Both ECO configurations now bound ``cells_added + cells_moved`` in one goal.
Run on the ECO 1 of commit ``4ae41ab``, it failed as it should::

   fail eco_changed_cells: 636 (at most 625)
   figures: cells_added=615 cells_removed=598 cells_resized=2 cells_moved=21

ECO 1 was then remade as a small patch on the existing minimum-search tree
(ECO record). The bound is 1.5% of the placed cells that sign-off counts in
each start database (fill and tap cells and macros aside): 620 for both ECO 1
(41,375 cells) and ECO 2 (41,393 cells) on the rebuilt block.

Frozen items
------------

``ports`` and ``clock_tree`` joined ``keep`` in both ECO configurations. On
ECO 2 the clock-tree item named the six new flops of the iteration limit as
added sinks, which is what the requirements allow for new flops on existing
leaves::

   fail clock_tree: 6 changes: u_config.g_set[0].limit_q[0]$_DFFE_PP0P_ (added), ...

They are listed under ``frozen.except`` with that reason, and the item then
passed with a note that the exception allows six changes. The command tells
an added sink from a changed tree, so no pending row was needed.

Macro places and orientations and the grid's special wires are held by
``scripts/check_frozen_layout.py``, which compares each revision's final DEF
with its start. On the revisions of commit ``4ae41ab`` it found the
SPECIALNETS sections byte for byte equal and all seven macros unchanged::

   PASS frozen layout: 20 items held, 0 changed; 7 macros of 124947 components
   and 64396 special shapes

Its cases in ``tests/cases/frozen_layout`` fail on a moved macro, a turned
macro, a removed strap, a file cut short and an unparsed line.

The floorplan check had been run on the routed revisions, where it reported
the router's li1 pin access as a routing-layer failure, and the run was read
as passing. It now allows li1 only as the landing of li1-to-met1 vias and
fails on any li1 wire. On the routed block it reads::

   PASS routing_layers  ...; signal wiring on met1 to met5 (575572 pieces),
   li1 only as the landing of 147209 li1-met1 vias for pin access

A copy of the routed DEF with one 3.4 um li1 wire failed it, and the new
cases ``routed_li1_wire`` and ``routed_unknown_via`` fail as they should.
``make signoff`` runs it on the routed block and both revisions.

Parser mutant
-------------

The surviving parser mutant holds ``beat_ready`` low for a reserved beat
that cuts off a packet, so the beat is taken one ``clk_core`` cycle later.
The result words do not change, only ``link_ready`` timing. The interface
document now gives the parser's acceptance rate (clk_core cycles per kind of
beat) and the condition under which the link takes one beat per ``clk_link``
cycle. The ``packets`` run offers 32 line headers and 16 table-load headers,
each cut off at once by a reserved beat, at that rate and fails if
``link_ready`` falls. On the mutant it reported 8 errors (40 of 40 seeds);
on the design it passes. The mutants check then caught 29 of 30 mutants and
20 of 20 in control logic (28 of 30 before). The bank-0 register-set reset
stays the one survivor, because the first frame after a core reset always
loads bank 0 from bank 1.
