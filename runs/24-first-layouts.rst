First layouts of release 1.6 (runs 24 to 26)
============================================

Release 1.6 changes the RTL of both parts (``eco/copies_rtl.patch``, review cases DR-52 to DR-56), so both are laid
out again on run 15's floorplan by ``release16.mk``: ``make part`` with ``flow/config.mk`` at 909 ps and ``make
grade`` with ``flow/config_1g2.mk`` and the grade's constraints at 833 ps. Run 15 is built by ``make reference`` as
the reference of the frozen pins, straps and abstract.

Runs 24 to 26 were made from the first form of the patch, at f542193 and before it. In that form the drain read its
slot base through a 24-bit select driven by the draining buffer's register ``u_receive.u_drain.drain_buffer``. Runs
27 and 28, from the mended patch, replace them ("Release 1.6 on both parts" in ``runs/``).

Run 25 and the grade's setup margin
-----------------------------------

Run 25, the grade without a setup margin, kept +1.1 ps after routing in the flow and +3.75 ps in sign-off's slack
check, on the combine adders' align stage. Detailed routing and extraction move that stage by about 10 ps, so the
grade's setup repair now aims 15 ps above zero (``SETUP_SLACK_MARGIN`` in ``flow/config_1g2.mk``). Run 26, with the
margin, kept +10.6 ps in the flow. Its DEF was made twice from the same inputs with the same checksum.

Run 24's sign-off
-----------------

``make signoff-part SIGNOFF_ARGS=--record`` at f542193 gave ``SIGNOFF PASS dce`` with 30 checks passed, the 20
faults among them, in 64 minutes, and wrote the record under ``dce`` (since replaced by run 27's): setup +41.0 ps,
hold +13.2 ps, power 91.05 mW, static drop 0.91% on ``VDD`` and 0.88% on ``VSS``. The project's checks then failed
two steps:

- ``stages``: the round's own id registers of dispatch's header stage (``u_header.round_*``) matched no stage. The
  check's pattern for the header stage now includes them (8582051).
- ``routed``: ``u_receive.u_drain.drain_buffer`` drove 53 sinks through buffers, against the 32 that the fanout
  target allows. The 24-bit base select added about 49 of them.

A first mend gave the select a copy of its own (one register) and still failed: 49 sinks on the copy in a trial
layout. The patch now keeps two copies, ``base_buffer[0]`` for bits 11 to 0 and ``base_buffer[1]`` for bits 23 to 12,
each loaded with ``drain_buffer`` at the drain's start and cleared with it. Runs 27 and 28 drive at most 32 sinks
from any pipeline register. Run 26 was not signed off: its sign-off run was stopped with the machine.

Figures from the flow's reports are in the table of ``runs/runs.rst``.
