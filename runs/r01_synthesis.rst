Run 1: first synthesis and the merge queue count
================================================

Commit ``3c6a337``, ``make synth`` at 8 threads, slow corner Liberty, clock gating of register banks of 8 bits or more.
The same RTL was also synthesized with ``MQ_COUNT`` set to 64 in a scratch copy.

.. list-table:: Synthesized cells (the flow's cell report)
   :header-rows: 1
   :widths: 30 20 20

   * - Kind
     - ``MQ_COUNT`` 64
     - ``MQ_COUNT`` 32
   * - flops
     - 14,252
     - 11,324
   * - clock gates
     - 1,605
     - 1,153
   * - logic
     - 22,719
     - 19,071
   * - signal pads
     - 76
     - 76
   * - counted (buffers, ties, supply pads and macros aside)
     - 38,652
     - 31,624
   * - buffers
     - 3,369
     - 2,885
   * - ties
     - 2
     - 2

The plan estimated 29,300 cells at 64 queues. The two counts give about 220 counted cells for each merge queue.
Synthesis of single units with their own scratch constraints, made while the RTL was written, gave about 16,900 cells
for merge at 64 queues (14,000 planned), mostly 64-to-1 lookup multiplexers and tail and count bits that synthesis
could not gate, about 4,800 for the management unit (2,700 planned for replication, management, counters and clocks
together) and about 2,800 for the slot pool (1,800 planned). ``MQ_COUNT`` 32, the lowest accepted value, comes nearest 30,000 and is now the built value.

An earlier synthesis of a first, unfinished version of the RTL gave 40,054 counted cells at 64 queues; it is not
repeatable from a commit and is quoted only as the first figure seen.

Synthesis takes 7 s. Its timing estimate is not used: the placed timing below replaces it.
