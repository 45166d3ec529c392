Partition repeatability
=======================

Routing the partition had not repeated exactly: one rebuild from global
routing gave a different ``6_final.odb``. The partition's stages then ran
on whatever ``NUM_CORES`` make was given, and OpenROAD's global and
detailed router split their work by thread count. The partition's stages
are now fixed at four threads (``LINK_THREADS``), as the top's are at
eight.

The partition was built from an empty ``build/`` at commit 530791c, and
the stages from ``5_1_global_route`` on were then rebuilt twice more in
copies of that build (runs a and b, 831 s and 981 s on four threads).

==============================  =========================  ==========================
File                            Runs a and b               Against the first build
==============================  =========================  ==========================
``6_final.def``                 identical                  identical
``6_final.v``                   identical                  identical
``6_final.spef``                identical but the          identical but the
                                ``*DATE`` line             ``*DATE`` line
``5_1_global_route.odb`` and    differ (1,317 bytes of     differ
every later ``.odb``            the global route stage)
routed timing report            identical                  identical
==============================  =========================  ==========================

The layout, netlist and parasitics repeat exactly, and so does the routed
timing. The ``.odb`` files differ from the global route stage on, in a part
of the database that the DEF does not carry. The cause was not traced
further, and the views written from runs a and b were not compared.
