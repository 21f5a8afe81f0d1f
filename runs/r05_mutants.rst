=================
r05: mutants
=================

``signoff run --only lock,design,bench,mutants`` at commit 3f4cdeb passed
lock, design, bench (15 of 15 items) and mutants (both bars), in 310 s for
the mutants. Two mutants were set aside by sign-off's rule for idle RAM pins.

The survivors are listed in the following table, with the test that now
answers each.

============================================  ==========================================
Survivor                                      Test that answers it
============================================  ==========================================
reset_sync: cfg second stage never reset      cfg_ack low at once when rst_cfg_n falls
seq: NCSTEPS bit 8 stuck at 0                 several hundred short steps at ITERLIM 0
lane_ctrl: first iteration never waits for    link-in gaps of 30 to 80 cycles between
its data                                      beats
lane_ctrl: iteration counter stuck            ITERCYC checked against its range
lane_table: segment read returns V_k          read-back of I, R and V of every lane
cfg_back: SEGCNT3 writable at three lanes     SEGCNT3 and lane 3 windows read 0
============================================  ==========================================

After those tests, the
same check gave 30 of 30 over all modules and 18 of 20 in control logic. Two
survivors remain, and no test at the ports could be found for them:

- lane_table ``voltage_read_q`` stuck at 1: the voltage table's read
  register then loads every cycle. The macro's output changes only on a
  read, so it loads the same word, except after a core reset, and nothing
  reads that register before the next table read reloads it.
- lane_ctrl ``a_go`` stuck at 1 in lane 1: multiply-accumulate unit A then
  also runs in idle cycles. Every sum starts with a fresh load and its
  result is taken at its scheduled cycle, so the extra work is never read.

Both are listed as weaknesses of the bench rather than answered by a test.
