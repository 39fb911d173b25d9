.. ===========================================================================
.. release14.rst
.. Release 1.4: roll-up and power recovery
.. ===========================================================================

=======================================
Release 1.4: roll-up and power recovery
=======================================

Release 1.4 builds release 1.3's function from the sources themselves and
lays the macro out again behind release 1.3's abstract, at lower power. This
record gives the roll-up of the two patches, the power breakdown of release
1.3, the levers and their runs, and the sign-off of the new layout.

1 Roll-up
=========

Releases 1.2 and 1.3 were ECOs on release 1.1's layout, so their function
lived in two patches applied to a copy of the frozen sources. Both patches
were applied to the sources in order (``eco/regport.patch``, then
``eco/short_reset.patch``), and the result was compared with the patched
copy that the release 1.3 build makes from commit c1cb945:

::

  git archive c1cb945 rtl tb tests design.json eco | tar -x -C /tmp/p13
  (cd /tmp/p13 && patch -p1 < eco/regport.patch && patch -p1 < eco/short_reset.patch)
  patch -p1 < eco/regport.patch && patch -p1 < eco/short_reset.patch
  diff -r /tmp/p13/rtl rtl && diff -r /tmp/p13/tb tb && diff -r /tmp/p13/tests tests \
    && cmp /tmp/p13/design.json design.json && echo SAME

The comparison printed ``SAME``, and the same held against the patched copy
in the release 1.3 build folder (``build/patch2/src``). Eight files changed:
``design.json``, four RTL files (``dfdiv.sv``, ``dfdiv_regbank.sv``,
``dfdiv_regport.sv``, ``dfdiv_reset_sync.sv``), the testbench, the mutant
prover and the register harness. The roll-up commit is the new RTL freeze,
for the reason that both patches were read and signed off as releases 1.2
and 1.3. ``signoff lock`` passed on it (15 locked files, no pending row).
