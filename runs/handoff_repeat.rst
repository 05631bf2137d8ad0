Repeatable hand-off
===================

``make handoff`` at commit d62ae34 (the commit that dates the parasitics,
refuses a tree with uncommitted changes and checks the folder), on the
release 1.1 layout and sign-off runs built at a30bf75. Commit a97894b changed
the flow scripts after that build, so every layout stage's signature is out of
date and ``make handoff`` from the Makefile would route both levels again
(about 85 min from the stage logs) and then stop, because the new databases
would not be the ones that sign-off extracted. Neither that nor sign-off was
run. The hand-off's own rules were run instead from a scratch makefile, kept
out of the repository, that holds the Makefile's variables and includes
``flow/handoff.mk`` alone, so the layout stages were taken as built. Every
hand-off step whose inputs changed ran, with ``-j 4``.

Cause
-----

The parasitics were dated by the checked-out commit, so a commit of records
alone gave six new SPEF files and a new ``SHA256SUMS``. They now carry the
date of the newest commit that changes a file the build reads, with
``runs``, ``doc`` and ``README.md`` left out (``HANDOFF_RECORDS``). The date
is kept in a stamp of its own, so the SPEF files are written again when it
changes and only then.

Every hand-off file is a secondary, so a file removed by hand left every
target up to date and ``make handoff`` passed without it. Such a file is now
written again, and ``make handoff`` ends by checking the folder against the
hand-off list and ``SHA256SUMS``. The list is read from the make variables,
so files added to ``HANDOFF_FILES`` are covered as they are.

Results
-------

.. list-table::
   :header-rows: 1

   * - build
     - ``*DATE`` in the SPEF files
     - ``kaval_tdc_ss_100C_1v60.spef``
     - ``SHA256SUMS``
     - other 26 files
   * - a30bf75 (release 1.1 record)
     - 06:35:21 Friday December 25, 2026
     - ed82b00b...
     - 9a34a7a2...
     - as recorded
   * - d62ae34
     - 11:51:59 Friday December 25, 2026
     - 212d20f8...
     - 7b7e1c7d...
     - equal
   * - records-only commit on d62ae34, SPEF files removed and written again
     - 11:51:59 Friday December 25, 2026
     - 212d20f8...
     - 7b7e1c7d...
     - equal

The six SPEF files differ from sign-off's extraction in the ``*DATE`` line
alone. The GDS, netlist, LEF, Liberty and all 12 constraint files came out
byte-identical to the release record, although the netlist, constraint and
view steps ran again under the changed ``flow/common.tcl``. The records-only
commit changed one line of a run record and was dropped afterwards. On it,
``make handoff`` first wrote nothing, and then, with the six SPEF files
removed, wrote them again and ran the 24 constraint sessions and three view
sessions that read them. All 33 files kept their hashes::

    handoff: 12 constraint files, each resolved from its mode's list in signoff/kaval_tdc.toml signoff/tdc_quadrant.toml
    handoff: 32 files in build/handoff
    handoff: 32 files in build/handoff match SHA256SUMS, and the folder holds no other

``build/stage_hashes.txt`` from ``make stage-hashes`` keeps the 30 stage
hashes of the release record. Only the six SPEF files and ``SHA256SUMS``
differ, by the date above.

Uncommitted changes
-------------------

A tree with an untracked file in the repository's root was refused before
any rule ran. A change to a run record alone was not counted::

    ?? scratch.txt
    flow/handoff.mk:145: *** FAIL: uncommitted changes to files that the build reads (above); commit them, or make a marked development hand-off with HANDOFF_DIRTY=1.  Stop.

With ``HANDOFF_DIRTY=1`` the folder held 33 files. ``uncommitted.txt`` named
the commit and the changes, ``SHA256SUMS`` listed it, and the SPEF files read
``*DATE "11:51:59 Friday December 25, 2026 uncommitted"``. Once the file was
removed, the next ``make handoff`` dropped ``uncommitted.txt`` and gave back
the 33 hashes of d62ae34.

Refusal cases
-------------

``make handoff-sums-bad`` needs no layout and runs in CI. It builds a
scratch folder with one small file for each of the 32 names on the list::

    FAIL: build/handoff_run/cases/sums/folder: kaval_tdc.gds is missing
    FAIL: build/handoff_run/cases/sums/folder: tdc_quadrant.shift.ff_n40C_1v95.sdc differs from its SHA256SUMS entry
    FAIL: build/handoff_run/cases/sums/folder: extra.lib is in the folder but not in the hand-off list

The check was also run by hand on a linked copy of the real folder, with
``kaval_tdc.v`` removed and a line added to ``tdc_quadrant.lef``, and
refused both. ``make tool-versions-bad``, also in CI, refuses a ``signoff``
that exits without its version and an absent kit file.
``make handoff-lists-bad`` passed as before.

Tool versions
-------------

``make tool-versions`` (run first by ``make stage-hashes``) wrote
``build/tool_versions.txt`` with 11 tools and the SHA-256 of 17 kit and tool
files:

.. list-table::
   :header-rows: 1

   * - tool
     - version
   * - OpenROAD
     - 26Q2
   * - OpenSTA (``sta``)
     - 3.1.0
   * - Yosys
     - 0.69+post
   * - signoff
     - 1.6d
   * - KLayout, and its Python module
     - 0.30.8, 0.30.12
   * - Python
     - 3.11.7
   * - Verilator
     - 5.046
   * - Icarus Verilog
     - 13.0
   * - Magic
     - 8.3.629
   * - Netgen
     - 1.5.321

The files are the cell library's Liberty at the three corners, its technology
LEF, LEF, GDS and Verilog models, the RAM's LEF, Liberty, GDS and Verilog
model, the three extraction rule files, the stock KLayout technology file and
sign-off's constraint helper. They were found by reading the flow, scripts,
benches and makefiles, and the list (``EXTERNAL_INPUTS`` in the Makefile) is
not checked against them automatically.

Not checked
-----------

No fresh-clone pair was built, and the layout was not rebuilt at d62ae34.
A hand-off file changed by hand and then followed by ``make handoff`` is
hashed again into ``SHA256SUMS`` and passes the check, since make sees it
as newer than the manifest. Sign-off's own decks and setup files are not
in the external list.
