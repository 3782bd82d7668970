=========================================================
place-3: return queue as a ring, read with global routing
=========================================================

The RTL of 69df16e (46,067 cells) placed with WNS +13.4 ps and TNS 0 at the slow corner with
placement parasitics, and global routing found no overflow (24.8% usage, M2 40%, M3 42%,
M4 27%, M5 25%, M6 9%, M7 5%).

With global-route parasitics on the same database the figures were WNS -24.6 ps and TNS
-1,463 ps, all from one family::

    ld_ready -> input buffer -> NAND2 -> BUFx5 -> BUFx10 (fanout 100) -> AND2 -> AOI211
             -> AO21 -> return_queue.entry[135]/D      cells 407 ps, wire 121 ps

The ring's entries still took a write enable that depended on the pop, because a push went
to the head instead of the ring when the head was leaving. We now write every push into the
entry at the write pointer and let only the pointer decide whether it stays, so ``ld_ready``
reaches the head register and the pointers alone. The second change of af2bcc5 registers
the counters' event pulses: ``req_write`` reached the 32-bit increments of the load and
store counters through 11 levels (+19.2 ps), and a counter may lag its event by a cycle.
All nine bench runs passed after both changes.
