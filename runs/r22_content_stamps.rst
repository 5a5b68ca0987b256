==============================================
r22: content stamps over a kept build (f45f811)
==============================================

Purpose
=======

Show that ``make`` reruns a stage when the content of its inputs changes and
never for new file dates: a checkout laid anew over a built ``build/`` reruns
nothing, and one edited stage script reruns that stage and the stages after it.

Set-up
======

A copy of r21's build folder (``cp -a``, so that r21's own folder stayed as it
was) under a clean clone of commit f45f811, whose design, flow and scripts are
those of f1356e2 (r21). Every file of the clone is newer than every file of the
build folder. Thread counts as pinned in the Makefile (6 partition, 8 top).

Steps and the tool's own lines
==============================

1. ``make`` in the new clone: it printed no command and no stamp message, and
   took 5.4 s (``real 0m5.378s``). No stage reran.

2. One comment line added to ``flow/cabrera_hist/antenna.tcl`` (the stage that
   writes ``6_final.odb``), then ``make``::

     /work/r22/build/cabrera_hist/stamps/6_final: inputs changed
     ... openroad -no_init -exit -threads 8 .../flow/cabrera_hist/antenna.tcl
     Elapsed 230.67 s, peak memory 3427976 kB
     /work/r22/build/cabrera_hist/stamps/final: inputs changed
     ... openroad -no_init -exit -threads 8 .../flow/cabrera_hist/final.tcl
     Elapsed 9.78 s, peak memory 679156 kB
     real 4m5.873s

   The antenna stage and the stage after it (GDS and final netlist) reran, and
   nothing before them: the partition, synthesis, placement, the tree, routing
   and both repair rounds kept their databases.

3. The comment removed again (``git checkout``), then ``make``: the same two
   stages reran (``real 4m7.561s``), since the script's content had changed
   back.

Results
=======

The following table gives what each step reran.

============================  ==========================  ========
Step                          Stages rerun                Time
============================  ==========================  ========
new checkout, ``make``        none                        5 s
antenna script edited         antenna, GDS and netlist    246 s
antenna script restored       antenna, GDS and netlist    248 s
============================  ==========================  ========

The reruns at the pinned thread count repeated r21's results exactly:

- ``6_final.def``: md5 3710d9bb888e1da3ee87f62bb8f7b49e in r21's folder and in
  the rerun.
- ``6_final.v``: md5 72a7cdb34b91fc162c3f79f0c63a642e in both.
- ``6_final.gds``: the files differ in their bytes (the stream's header holds
  its write time), and KLayout's ``LayoutDiff`` with smart cell mapping reports
  the two layouts identical; the same comparison of the top's GDS against the
  partition's reports them different, as it should.
- ``6_final.odb`` differs in its bytes; the DEF written from it does not.

Not run: sign-off on the rerun (its DEF and netlist equal r21's, whose whole
runs passed).
