==================================================
Run 35: the release 2.1 layouts from a clean clone
==================================================

Commit f9cec7d was cloned into a new folder with an empty build folder, and ``make
CONFIG=... gds THREADS=7`` built each cell to GDS with an empty ``HOME``, ``nene_dau``
and ``nene_dau4`` first and then ``nene_dau4_1g``, beside the sign-off run of the grade
on the layouts of run 34. The final DEFs were compared with those of run 34.

==================  ================================================================  =========
Cell                SHA-256 of the final DEF                                          Run 34
==================  ================================================================  =========
``nene_dau``        a2406fa6a170f285ba0e973507dcb66ecbbecfc3b7b6df0beb8b1a82f7367713  equal
``nene_dau4``       4898412c15bf0446ede237596aba9f704debd00ede8aefaba554d57bbec1961f  equal
``nene_dau4_1g``    aabceff8810d44f6229fa43fd73977cb0fe22b6aa259e66221b1db56ba0b0d17  equal
==================  ================================================================  =========

All three are byte for byte equal to the layouts of run 34, so every result of run 34
rebuilds from the committed files. The sign-off command did not run on these copies, and the clean
release run (``make -j2 signoff THREADS=7 SIGNOFF_FLAGS=--release``) was not made for
release 2.1.
