.. ===========================================================================
.. README.rst : late-entry change of release 1.1
.. ===========================================================================

=================================
 Late-Entry Change (Release 1.1)
=================================

1 Change
========

Release 1.1 is release 1.0 with this change, which fixes review finding W4:
an N_ID_2 entry of a candidate whose own peak lay 5 or more samples from the
candidate's peak got a wrong PCI. The partition passes each entry's offset
from the peak in its 48-bit candidate word, and the top transforms and
searches each group of entries at its own timing (Ocalyn-CSE Design
Specification, Sections 3.2 to 3.4, and Ocalyn-CSE Interface Specification,
Sections 4.4, 5.2 and 6.2). Both levels change and both are rebuilt by the
flow in the frozen outline.

The sources of release 1.0 stay in the tree as they were frozen. The change
is kept here and applied by ``make`` to a copy of the project under
``build/eco/late_entries/tree``, which then builds and signs off with the
project's own Makefile.

=====================  =====================================================
File                   Content
=====================  =====================================================
``change.patch``       the change to the RTL, benches, reference model, cases
                       and the top's placement settings, for ``patch -p1``
``cse_channel.toml``   sign-off of the partition with the change
``ocalyn_cse.toml``    sign-off of the top with the change
``*_extra.toml``       the same with the kit's extra DRC rules
``pending``            open items of the release, as ``signoff/pending``
``signoff.csv``        recorded sign-off figures of the release
=====================  =====================================================

2 Sign-off
==========

Each configuration includes the locked limits of its level unchanged and adds
a ``[frozen]`` table whose start is the level's release 1.0 layout, which
``make signoff`` builds first from the frozen sources. The partition keeps
its outline, since its ports and pins change. The top keeps its ports, pins,
pin order and outline. The top also holds the change's own targets: the
bench figures sss_cycles within 2,600 and pss_latency_cycles within 52, and
late_entries_found of 9 or more, the entries away from their candidate's
peak that the case late_entries requires with their own PCI.

3 Commands
==========

The change was folded into the sources at release 1.1, and the current tree
neither builds nor tests this folder. The commands below are those of
commit d220c1b, where the change runs, for example with ``make
release-signoff RELEASE=d220c1b`` from the current tree.

=============================  =============================================
Command                        Action
=============================  =============================================
``make eco-tree``              lays the copy anew when a file of the
                               project has changed in content
``make eco-TARGET``            runs ``make TARGET`` in the copy, for example
                               ``make eco-layout``
``make signoff``               release 1.0's layout, then the copy's full
                               sign-off
``make check``                 the copy's continuous-integration checks
``make handoff``               the copy's hand-off views
``make ECO= TARGET``           the target on the frozen sources alone
=============================  =============================================

The patch was written as the difference between the frozen sources and a
checkout holding the change, taken over ``rtl``, ``tb``, ``model``,
``tests``, ``designs`` and the two changed flow files.
