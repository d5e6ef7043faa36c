Engine-ID ECO
=============

Release 1.1 is release 1.0 with CONFIG[9:8] reading the engine_id strap. The
change is held here as patches, and every later product applies them to a copy
of rtl/ and tb/.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Contents
   * - engine_id_rtl.patch
     - qpe_regs takes engine_id and returns it in CONFIG[9:8]; arborg_qpe
       connects it
   * - engine_id_tb.patch
     - CONFIG checked at every strap value, with the strap changing around
       the handshake, and in the first read after aresetn; the pair's engines
       read 0 and 1; the test plan
   * - sources.mk
     - the patched copy
   * - engine_id.mk
     - release 1.1's layout ECO on the release 1.0 database, its stream, the
       synthesis of the patched RTL, the equivalence proof and the picture

``make eco-sources`` copies rtl/ and tb/ to build/eco/src and applies both
patches there. The design descriptions designs/arborg_qpe.json and
designs/arborg_pair.json name that copy.

Release 1.4 lays the 140 MHz macro out afresh, so the layout ECO is no longer
part of the build or of CI. engine_id.mk, flow/eco_engine_id.tcl,
flow/eco_route.tcl, flow/eco_finish.tcl, flow/def_held_nets.py,
flow/free_sites.py, scripts/eco_changes.py, scripts/view_diff.py,
designs/arborg_qpe_eco.json, designs/arborg_pair_eco.json and the sign-off
configurations signoff/arborg_qpe_eco.toml and signoff/arborg_pair_eco.toml
run at commit 5778e85 (tag v1.3), where ``make signoff RELEASE=1.1`` builds
release 1.1 and its ECO. There ``make eco-layout`` checks that the rebuilt
release 1.0 final DEF has release 1.0's SHA-256, runs flow/eco_engine_id.tcl on
the 1.0 final database, routes the changed nets with every other net held and
finishes the layout. The run record Engine-ID ECO describes the edit.
