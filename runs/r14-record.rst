r14-record: the base's figures written again, in part
=====================================================

The checks that make the recorded figures ran again on the base layout of
``r13-base-signoff`` with ``--record``. Twelve figures were written to
``runs/signoff.csv`` (synthesized cells, die, core and cell area, wire
length, setup and hold slack, timed endpoints, exceptions and the largest
delay), equal to those of r13.

The bench and the power workload did not run: their Verilator builds had
not finished after 60 minutes, because two other sign-off runs and the
final revision's bench builds shared the machine. The recorded 512-LLR
latency and interval (1,948 and 1,451) lie within 2% of r13's (1,949 and
1,451), but the recorded power (149.6 mW, list size 4) does not match
r13's 173.9 mW, so a whole run's ``record`` check would still fail on it
until the power is recorded again.
