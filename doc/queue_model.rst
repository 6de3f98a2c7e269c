Queue model
===========

The event FIFO of each port and the crossbar's per-bank queues are sized from
a cycle model of the workload, ``tb/queue_model.py``. It uses the Python
standard library only, is seeded, and runs in a few seconds
(``python3 tb/queue_model.py``).

Model
-----

We model eight ports at 100G with back-to-back 3-flit packets. Each port
writes 0.667 events per rx_hi cycle (781.25 MHz) into its FIFO, in the
pattern one, one, none. The port phases are random. The core runs at
1.35 GHz. Each crossbar input takes the head of its FIFO when that event's
bank queue has room, and each of the four banks takes one event a cycle
from its eight queues in round-robin order. This offers 0.772 events per
bank cycle.

The FIFO's crossings are modelled as delays. A write is seen by the core
side two core cycles later, and a read frees the entry for the writer two
receive cycles later. For that reason the occupancy seen by the writer
settles near three entries even with no back-pressure. A queue's room is
judged before the bank's pop of the same cycle.

We ran four context mixes:

- ``spread``: each port turns through the four banks in order, as the
  testbench's workload does.
- ``uniform``: each event picks a bank at random.
- ``hot:0.30``: bank 0 gets 30% of the events, which loads it to 0.93
  events a cycle.
- ``hot:0.40``: bank 0 gets 40%, which is 1.23 events a cycle and more than
  one bank can take.

Results
-------

The occupancies are the FIFO entries that the writer sees and the entries of
one per-bank queue, sampled every core cycle over 12,000 cycles.

========  ====  =====  ========  ==========  ====  ====  ====  =====  =====
Mix       FIFO  Queue  Drops     Banks       FIFO  FIFO  FIFO  Queue  Queue
          depth depth  (%)       (M ev/s)    p50   p99   max   p99    max
========  ====  =====  ========  ==========  ====  ====  ====  =====  =====
spread    4     1      0.000     4165        3     3     3     1      1
spread    8     1      0.000     4165        3     3     3     1      1
spread    16    1      0.000     4165        3     3     3     1      1
uniform   4     1      0.794     4132        3     4     4     1      1
uniform   4     2      0.076     4161        3     3     4     1      2
uniform   4     4      0.003     4164        3     3     4     1      4
uniform   8     1      0.024     4162        3     5     8     1      1
uniform   8     2      0.003     4164        3     3     8     1      2
uniform   8     4      0.000     4164        3     3     5     1      4
uniform   16    1      0.000     4163        3     5     12    1      1
uniform   16    2      0.000     4164        3     3     9     1      2
uniform   16    4      0.000     4164        3     3     5     1      4
hot:0.30  4     1      2.074     4078        3     4     4     1      1
hot:0.30  4     2      0.859     4129        3     4     4     2      2
hot:0.30  4     4      0.149     4158        3     3     4     3      4
hot:0.30  8     1      0.527     4143        3     8     8     1      1
hot:0.30  8     2      0.254     4154        3     7     8     2      2
hot:0.30  8     4      0.032     4163        3     3     8     3      4
hot:0.30  16    1      0.043     4163        3     12    16    1      1
hot:0.30  16    2      0.027     4164        3     9     16    2      2
hot:0.30  16    4      0.000     4165        3     4     16    3      4
hot:0.40  8     4      18.795    3375        7     8     8     4      4
hot:0.40  16    4      18.611    3376        15    16    16    4      4
========  ====  =====  ========  ==========  ====  ====  ====  =====  =====

The spread mix gives the same result at every queue depth, so only depth 1
is listed. The hot:0.40 mix drops about 19% at every depth. The script prints
the full grid.

Depth
-----

An 8-entry FIFO with 4-entry per-bank queues drops nothing in the spread and
uniform mixes, and 0.03% with one bank at 30% of the load. A 16-entry FIFO
buys little more and doubles the FIFO's 160-bit storage. The per-bank queue
matters more than the FIFO: with 1-entry queues, the 8-entry FIFO drops
0.024% under the uniform mix, against none with 4 entries. We therefore keep
8 FIFO entries and 4 entries in each per-bank queue.

A bank loaded past one event a cycle drops the excess at the FIFOs whatever
the depths, as the hot:0.40 rows show. Deeper queues only delay that, so
software must spread contexts over the banks.

The model leaves out the LTP hold in the port and the crossbar's input
register. If the port releases the events of one LTP in a burst, the FIFO
sees up to six writes close together, and the margin of the 8-entry FIFO is
smaller than the table shows.
