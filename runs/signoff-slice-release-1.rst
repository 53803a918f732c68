Slice sign-off with the release bars
====================================

``signoff run signoff/dir_slice.toml --release -j 6 --out build/signoff-release/dir_slice`` ran in
the working checkout at commit 32984de (14:30 to 14:52). The slice's RTL, flow and layout are those
of the fourth ``make signoff``: the frozen slice flow rebuilt the routed slice byte for byte
(``8_final.def``, ``.v`` and ``.spef`` equal to that run's), and only its outline is now fixed as a
number. The run read the new die-area goal of the limits.

::

   PASS  slack        54 of 54 items passed, 730 s
   PASS  ir           2 of 2 items passed, 898 s
   PASS  drc          3 of 3 items passed, 922 s
         note: the deck ran on 42 of the die's 208 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 1047 s
   PASS  goals        1 of 1 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS dir_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The report marks the run as a release run (``"release": true``) and its verdict PASS. The die is
18,926.9 um\ :sup:`2` against the goal of 19,000, setup +18.8 ps and hold +10.2 ps, power
107.0 mW, every figure within the recorded ones (``record`` passed). The release bars added no
failure at the slice. The top was not run with the release bars, because its layout changed with
the wider head buffer straps and its whole sign-off takes about 80 minutes.
