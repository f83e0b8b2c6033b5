Release 1.0: make signoff from a clean clone, then the release bars at both levels
===================================================================================

The release signs off the layouts of mcr_port-11 and mcr_top-13 as they stand. No stage of the flow was run for it.

make signoff
------------

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=12`` ran once from a clean clone of commit ec29ae7, with ``build/``
linked to the folder that holds the routed layouts. Every stage's stamp of its inputs' content matched, so make rebuilt
nothing: ``views_check.py`` passed on the views as built, and the recipe ran the partition's sign-off, then the top's
with ``make -k checks`` beside it. Wall time 58 min 13 s (595 min of CPU).

==================  ==================================================================================================
Step                Outcome
==================  ==================================================================================================
Partition           SIGNOFF PASS, 28 checks passed. ``lock`` N/A (the clone has no lock beside it), ``record`` N/A
                    (``--record`` wrote 14 figures), ``levels`` N/A (no hardened block inside)
Top                 SIGNOFF PASS, 29 checks passed, in 41 min. ``lock`` and ``record`` N/A as above
Flat timing         FAIL: setup -8.4 ps at SS, hold -8.3 ps at FF (the project's own row in ``signoff/pending``)
Cell report         pass: SLVT 16.9% (partition), 22.3% (top)
IR map              pass: partition 15.43 mV at 1.25 times its 80.2 mW; top stacked 16.78 mV (VSS), 15.0 mV (VDD)
Scan shift          pass: 3,166 bits (partition), 36 chains and 38,352 bits (top)
Reset simulation    pass at both levels
make                exit code 1, from the flat timing check
==================  ==================================================================================================

The record that the run wrote, ``runs/signoff.csv``, differs from the one before it in two of the top's figures: the
hold slack, now +0.57 ps after the hold swaps (it was written before them at -0.644 ps), and the power, 489.226 mW
against 489.224 mW.

Release bars
------------

``signoff run signoff/mcr_port.toml --release -j 6 --out build/signoff/mcr_port.release`` and ``signoff run
signoff/mcr_top.toml --release -j 9`` ran side by side from the project's own checkout at commit 669dc89, the commit
that holds that record. The top takes the partition's power and levels from ``build/signoff/mcr_port``, which the
``make signoff`` run had written, so the partition's release run was given a folder of its own.

==================  ==================================================================================================
Level               Outcome
==================  ==================================================================================================
Partition           SIGNOFF PASS, release bars, 30 checks passed (``lock`` and ``record`` among them), in 17 min 50 s
Top                 SIGNOFF PASS, release bars, 31 checks passed (``lock``, ``levels`` and ``record`` among them), in
                    51 min 17 s, 51 min of it in drc beside the partition's run
==================  ==================================================================================================

Figures
-------

Both runs gave the figures of mcr_port-11 and mcr_top-13 again. Partition: setup +6.8 ps at SS, hold +20.1 ps at SS
and +4.3 ps at FF, IR 0.49% (3.43 mV) at 58.67 mW, port-register skew 29.7 ps. Top: setup +25.0 ps at SS, hold
+26.4 ps at SS and +0.57 ps at FF (``scan_in[7]`` into ``u_port1``), slew 0.244 ns, port-register skew 17.7 ps,
clock-pin slew 24.2 ps, IR VDD 0.50% (3.52 mV) and VSS 0.51% (3.54 mV) at 489.2 mW, drc on 196 of 980 windows.

Rebuild of the partition from an empty build folder
----------------------------------------------------

After the release, ``make port-route`` ran from an empty ``build/`` in a clean clone of commit 1926bfd at another path
(run mcr_port-12, 119 min at 6 threads, beside the top's synthesis at its start and no other flow run). ``6_final.def``, ``6_final.v`` and ``6_final.sdc`` are
identical to mcr_port-11's once the checkout path is replaced, ``6_final.spef`` differs only in its date line, and
every stage's log gives the same figures (detailed routing 8,352, 1,562, 1,192, 261 ... 0 violations). The views
built from it by ``scripts/views_build.sh mcr_port`` match: LEF, Liberty at three corners and both SDC files
byte-identical to ``views/``, netlists and SPEF to ``build/views/``. The GDS view differs in 1,392 of its 39,782,690
bytes, from byte 16 on, where the library header keeps its dates; whether every differing byte is a date was not
looked into. The top's
synthesis in the same clone gave the same cells of each type, but with differently numbered anonymous nets once the
checkout path is replaced (6,064 lines of ``diff`` output, none once the net numbers are masked), so a top rebuilt at another path may not repeat mcr_top-13 exactly;
the top was not rebuilt. Later trials point to another cause (mcr_top-17): the first synthesis of a clean build runs
without the partition's abstract, and synthesis with and without it numbers the nets differently, while two
syntheses at two checkout paths, both with or both without the abstract, give the same netlist once the path is
masked. The top of mcr_top-17, rebuilt at another path, repeats mcr_top-16 in every view but the GDS hash.
