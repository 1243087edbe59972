digest-01: release 1.4's late layout, rebuilt
=============================================

Release 1.5 draws its metal-only fix on the late layout, whose base layers count as taped out.
Routed databases are not committed, so the fix starts from a late layout rebuilt in the same run,
and it must be release 1.4's to the cell (design review, row T2). ``scripts/base_digest.py``
writes a digest of a routed DEF: the count and SHA-256 sum of every instance with its master,
place and orientation, filler included, the count of each master, and a second sum over every
routing statement on M6 to M9 and vias V5 up, regular and special nets alike, which are the
masks that the fix keeps.

The committed digest ``eco/late_base_layers.digest`` was generated from the late DEF of run
release-1.4 (commit 518a433, MD5 ``daedf75b...``):

.. code-block:: text

   instances 567516
   sha256 ca88b61f6184daf917f912113af0e703d1a3fcfd9ac2907c438d791cfed8025e
   upper_wiring 125172 064bb7a0380938904df750afb6578b49ad315c9c6d2bccca05f91671d5586896

Rebuild
-------

A clone of commit 461a6cc, with ``build`` linked to an empty folder, ran ``make synth
layout-final``, the late ECO and its reports at eight threads. The base layout took four minutes
from the floorplan to the final database. Both routed DEFs came out identical to release 1.4's:

==========  =====================================  =====================================
variant     release-1.4                            rebuild (461a6cc)
==========  =====================================  =====================================
base DEF    ``43fc27ad7861f02520bdb6331758b8d9``   ``43fc27ad7861f02520bdb6331758b8d9``
late DEF    ``daedf75bd92ecc347c569e4acfbe8980``   ``daedf75bd92ecc347c569e4acfbe8980``
==========  =====================================  =====================================

The flow settings gained the fix's own lines between the two commits, which no stage before
the fix reads. ``make eco2-digest`` on the rebuild (commit 73a4eaa)::

   base_digest: build/late/layout/final.def matches eco/late_base_layers.digest (instances 567516, sha256 ca88b61f6184...)

The fix's rules depend on that check, so the fix does not start when it fails. In a scratch
clone whose committed digest had one master count changed (``FILLER_ASAP7_75t_L`` 1,258,009 for
258,009), ``make build/eco2/layout/final.odb`` on a copy of the rebuild stopped there, before
the fix's first session, and left its folder empty::

   base_digest: FAIL: build/late/layout/final.def does not match eco/late_base_layers.digest
     only in the digest: master FILLER_ASAP7_75t_L 1258009
     only in the layout: master FILLER_ASAP7_75t_L 258009
   make: *** [flow/eco2.mk:73: build/eco2/layout/digest.pass] Error 1

Failing inputs
--------------

``make eco2-digest-test`` changes a copy of the rebuilt late DEF four ways, and the check fails on
each::

   tests/cases/digest/moved_one_site.sh: fails as it should (does not match)
   tests/cases/digest/no_components.sh: fails as it should (has no COMPONENTS section)
   tests/cases/digest/swapped_master.sh: fails as it should (does not match)
   tests/cases/digest/upper_wire_moved.sh: fails as it should (does not match)

A filler moved by one site changes the instance sum, a master swapped for its other flavour
changes the sum and two master counts, and an M7 wire moved one track changes the upper wiring
sum. The DEF of the fix itself (run eco2-01) gives the committed digest as well, which says that
no cell and no wire on M6 and above moved.

Not checked
-----------

- The digest does not cover M1 to M5 or the vias below V5. Those are the fix's own masks, and the
  change report compares them with the late layout net by net.
- Only one rebuild was made, on this machine at eight threads.
