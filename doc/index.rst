==========================
Integrity-tree scrubber
==========================

The integrity-tree scrubber walks the four counter trees of the secure memory
controller's external memory, checks the tag of every node with a keyed
Keccak-f[1600] and reports one verdict for each node to the fault-management
unit. It is one block, ``its_scrubber``, in IHP SG13G2 at 125 MHz.

Its documents are the following.

* The specification describes the design, from the trees and the pipeline to
  the floorplan and the power plan, and derives its sizes and margins.
* The interface gives every port, record and register, the resets and the
  outcome wherever two requests meet. The testbench is written from it.
* The integration notes say what the surrounding blocks must provide.
* The design review keeps the faults found in the plan, their fixes and the
  tests that cover them.
* The release notes of versions 1.0, 1.1, 1.2, 1.3, 1.4, 1.5 and 2.0 list their
  deliverables, results and the items still open. Version 1.1 adds the holding
  register of the error log's upper word, made as an ECO on the layout of
  version 1.0. Version 1.2 adds spare cells to the layout of version 1.1 for
  later metal-only changes. Version 1.3 mends four faults of version 1.1's
  function on the spare cells of version 1.2, on the metal and via layers
  alone. Version 1.4 orders the memory BIST status at a start, on the spare
  cells that version 1.3 leaves, and version 1.5 orders it at the fall of
  ``rst_n``, on the spare cells that version 1.4 leaves. Version 2.0 lays out
  the function of version 1.1 anew with fewer cells in the same footprint, and
  is not signed off.
