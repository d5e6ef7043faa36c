Engine-ID ECO
=============

Release 1.1 is release 1.0 with CONFIG[9:8] reading the engine_id strap. The
RTL, testbenches and flow scripts of release 1.0 stay as they are, and the
change is held here.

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
   * - engine_id.mk
     - the patched copy, the layout ECO, its stream, the synthesis of the
       patched RTL, the equivalence proof and the picture

``make eco-sources`` copies rtl/ and tb/ to build/eco/src and applies both
patches there. The design descriptions designs/arborg_qpe_eco.json and
designs/arborg_pair_eco.json name that copy, and the sign-off configurations
signoff/arborg_qpe_eco.toml and signoff/arborg_pair_eco.toml read them.

``make eco-layout`` first checks that the rebuilt release 1.0 final DEF has
release 1.0's SHA-256, then runs flow/eco_engine_id.tcl on the 1.0 final
database, routes the changed nets with every other net held
(flow/eco_route.tcl, flow/def_held_nets.py) and finishes the layout
(flow/eco_finish.tcl). It writes build/arborg_qpe_eco: final.odb, final.def,
final.v, final_report.spef and eco_report.txt, which lists the changes against
the 1.0 DEF and the slack before and after. The run record Engine-ID ECO
describes the edit.
