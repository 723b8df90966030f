Rebuild from a clean checkout
=============================

A fresh clone at 7eed7b1 was built with a plain ``make`` into its own build folder, beside the
working tree's run 06, on 8 threads at a lower priority on a busy machine. It made every result from
synthesis to the GDS and the hand-off views in 15 min 45 s.

Its final netlist has the same checksum as run 06's (``6_final.v``, md5 551fdf94...), the GDS the
same size, and the final report the same slacks::

    slow max worst slack 35.94 ps, total negative slack 0.00 ps
    slow min worst slack 21.59 ps, total negative slack 0.00 ps
    fast max worst slack 249.49 ps, total negative slack 0.00 ps
    fast min worst slack 8.23 ps, total negative slack 0.00 ps

The flow therefore depends on committed files and the installed tools alone, and gives the same
layout at 8 threads from run to run. The sign-off timing run on run 06
(``signoff run signoff/dce.toml --only slack,electrical,clocks``) passed electrical (13 of 13) and
slack (42 of 42).
