Sustained workload throughput at three lanes
============================================

The workload run (``+test=workload``, 32 streams, 130,256 decisions) measured 2,671 decisions per
1,000 cycles against the restated goal of 2,850, with busy cycles at exactly four per decision
(``decision_interval_cycles`` 3.998). The loop keeps its rate; the loss is in cycles with no
decision at all.

Diagnosis
---------

A monitor bound into every lane and the scheduler (in a scratch copy, not committed) sorted each
lane-cycle of the bench's window by lane state and stall cause.

=====================================================  ===========  ==========
Share of lane-cycles in the window                     before       after
=====================================================  ===========  ==========
decisions                                              87.7%        90.9%
idle lane, no stream                                   10.0%        6.7%
  of which the spare switches into a busy lane         2.2%         1.6%
  of which the spare spills                            3.4%         2.0%
  of which the spare is prepared (restore or NEW)      4.3%         1.8%
set initialisation (chunks E0 to FF)                   0.94%        1.15%
chunk headers                                          0.45%        0.46%
range-coder init                                       0.23%        0.24%
history waits                                          0.23%        0.19%
switch sequence and non-decision passes                about 0.4%   about 0.4%
input starvation, token waits                          0            0
=====================================================  ===========  ==========

The feeder never ran dry, so fetching input further ahead gains nothing. Idle lanes are the
main loss: a ready spare is switched into a busy lane at once, so when a stream ends its
partition's spare is almost never ready, and the lane waits for a boundary, a spill and a
restore, which run one at a time.

Fix
---

The scheduler now serves a partition with an idle lane first when it chooses where to restore,
start a new stream or switch, and such a partition takes a new stream (ready in 243 cycles)
before a stored one (about 885). The figure rose from 2,671 to 2,751 decisions per 1,000 cycles
(``decision_interval_cycles`` 3.999, ``restore_cycles`` 888, 63,825 cycles in the run).

Still open
----------

Two scratch experiments bound the rotation policy: never switching into a busy lane gave 2,924
but no restore ever ran, and holding a ready spare 2,048 cycles for a lane to end gave 2,826 but
the store never filled in the many run. Meeting 2,850 needs a rule on how soon a ready spare may
push out a busy stream, weighed against how long stored streams wait. Skipping the lane's
redundant set initialisation after a new stream's NEW gained 14 more in a scratch run; it waits
for the lane bench to model NEW's initialisation. The workload run stays listed in
``signoff/pending``.
