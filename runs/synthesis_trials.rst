Synthesis trials and the engine count
=====================================

The whole RTL was synthesized to the slow corner (1.08 V, 125 C) at 8 ns with every module kept
whole, so that each unit's share could be read off. The script is the flow's synthesis script with
the hierarchy kept and four threads. Counts are synthesized cells, registers included, macros
excluded. The flow itself keeps only the engines whole, and its counts differ by a few percent.

==========================  ===========  ===========  ===========  =========
Unit                        b2b47e7      c754f20      f84c86b      Budget
==========================  ===========  ===========  ===========  =========
N_ENGINES                   6            6            3
its_walk_seq                72,111       18,609       19,038       15,000
its_inflight                32,918       27,633       19,713       13,000
its_root_tmr                30,737       14,970       14,909       15,000
its_mac_engine, each        13,443 to    13,520 to    13,459 to
                            13,761       14,090       13,712
all engines                 81,481       84,540       40,873
everything else             24,074       24,347       23,916
total                       241,321      170,099      118,449
registers                   37,775       27,304       21,174
==========================  ===========  ===========  ===========  =========

The first count, at six engines, was more than twice the planned 115,000 placed cells. The walk
sequencer's 256-row parent table with its notice compare, the in-flight table's stored addresses
and read ports, and a write multiplexer in front of each of the 5,376 root flops were most of it.
The sequencer now keeps passed parents in rows per level and a stack of parents of leaves, the load
path derives each node's address from its id, and the roots write one voted value per region
through clock gates. The walk sequencer and the in-flight table stay above their budgets in this
count; synthesized alone with their own port budgets they come to 14,800 and 12,500.

Each engine is about 13,600 cells, against 10,000 in the plan: 1,677 flops and one Keccak round of
logic, which no cut of function makes smaller. At six engines the design would be about 159,000
synthesized cells, beyond the size that the sign-off command handles on this machine at 130 nm,
and at three it is 118,449. The flow adds about 15% in placement (141,617 placed instances for
124,578 synthesized cells at 7a01d57). N_ENGINES is therefore 3, the count nearest 115,000 placed
cells. It still lands above that figure, by about 20%, and no count of engines within 3 to 7 meets
it.
