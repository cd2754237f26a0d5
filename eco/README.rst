Changes made on routed layouts of earlier releases
==================================================

The scripts, patches, make includes and sign-off configurations of the two
changes that were made on a routed top after its release. The present layouts
do not need them: their RTL holds both revisions, and both levels are laid out
again from it. The files stay here as they stood when they ran, under the path
that each had at that commit. Nothing in the build or in CI reads this folder,
and the files do not run from main: check out the commit named below, where
each file sits at its path.

``release_1_1/``
   ECO 1, the coherent ``STATUS.QUEUE_COUNT`` of revision 2, made on release
   1.0's routed top (run records R50 and R51). They run at commit d760846,
   release 1.1's, whose rebuild is run R65.

``release_2_2/``
   ECO 2, revision 3 (``FLAGS.PASS_DONE`` and ``ID`` 0x4D43_0703) in metal and
   via layers alone with the spare cells, made on release 2.1's routed top
   (run records R71 and R72). The release was signed off at commit ba421b9 (run
   R72). These are the files of commit a85fa3f, which adds the gate-level bench
   steps (``eco2-bench-gates`` and ``eco2-bench-gates-fails``) to those of
   ba421b9 and changes nothing else; they run at a85fa3f.
