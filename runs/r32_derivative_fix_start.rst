=====================================================================
r32: start of the derivative's metal fix, checked in cells and layers
=====================================================================

The metal-only fix of the four-lane derivative may start only from release
1.4's layout as make rebuilds it. The committed base-layer digest covers the
cells alone (name, master, place, orientation), so a rebuild that routed a
net differently would pass it. This run adds a per-layer digest of the GDS
and checks the start against both.

1. Digest of release 1.4
========================

``checks/layer_digest.py`` hashes every GDS layer and datatype: the wires
and vias of the top cell, pins and labels, and the content of every cell
and SRAM macro, each library cell hashed once and placed by its exact
transformation. The via cells that the DEF reader makes are flattened into
the wiring, and names, cell order, shape order and the GDS header do not
enter the hash. Each layer also keeps a hash for every 200 um tile, so that
a comparison names the tiles that changed.

The committed digest ``checks/layers/nlsolver-revb-4l.txt`` was written
from the derivative's GDS of run r31, the clean rebuild of commit 38208a0
(release 1.4). It holds 34 layers and 28,510,328 shapes. Writing it took
60 s and 823 MB; a comparison takes 55 to 80 s on one core.

2. The start
============

``make revb4l-gds`` in the working build gave a final DEF byte for byte
equal to run r31's. The start was compared with both digests, as listed in
the following table.

======================================  ===============================================
Check                                   Result
======================================  ===============================================
``make revb4l-check-base-layers``       BASE LAYERS PASS 135966 cells match
``make revb4l-check-layers``            LAYER DIGEST PASS 34 layers equal
======================================  ===============================================

The same digest was also compared, outside the repository, with a third
stream of the same DEF, with a copy whose cells were renamed and written
in reverse order under another library name, and with a copy whose 654,611
via instances were flattened into the top cell. All three gave 34 layers
equal.

3. Bad inputs
=============

One wire was changed in a copy of the start's DEF (net ``_000001_``, a
Metal3 segment moved up one track), and the copy was streamed with
``flow/stream.py``. The comparison failed and named that layer and tile
alone::

  30/0     Metal3            changed             1059337    1059337  1000,400
  LAYER DIGEST FAIL 1 layers changed and not allowed (Metal3), 0 allowed, 33 equal

With ``--allow Metal3`` the same copy passed, and with ``--allow Metal3.pin
Metal4`` it failed. A via moved by one track failed on Metal2, Via2 and
Metal3 in the same tile. A GatPoly shape of ``sg13g2_inv_1`` moved by 10 nm
failed on layer 5/0 alone in 71 tiles, and a Metal2 shape inside an SRAM
bit cell moved by 5 nm failed on Metal2 alone. A truncated digest, an
edited tile hash, a line that cannot be parsed, a missing or truncated GDS,
a DEF given as GDS, an empty layout, an unknown layer name given to
``--allow`` and a missing layer map each failed with a ``LAYER DIGEST
FAIL`` line and exit status 1.

4. Not checked
==============

The layer map names 20 of the 34 layers; the others are listed by number.
A change is reported at the tile of the lower-left corner of the changed
shape or cell, not at every tile that it crosses. Label fonts and
alignments are not hashed.
