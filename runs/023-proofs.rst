023 Proofs of the surviving mutants and of the lanes' change
============================================================

Release 1.1 left three mutants of the sign-off mutant check alive, and the
lanes' change of that release not proved equal to release 1.0 (run 017).
This run put each of them to the sequential equivalence checker again, with
the targets `prove-*` (`checks/README.rst`, section Proofs of RTL variants).
The RTL did not change, and no bench case was added: by reading, none of the
three mutants reaches a port, so no case can kill one. Every proof ran on 1
thread unless noted, with the commands `make TARGET PROOF_THREADS=1
PROOF_WALL_S=N`.

Each mutant patch in `tests/cases/proofs/` was compared line by line with
the mutated netlist of the sign-off run (`mutated.v`):

- mutant 8: `write_pending` is 1 whenever the core is out of reset;
- mutant 99: for line buffer 1, `window_read && top_slot[0]` loses
  `window_read`, in the enable and in the address;
- mutant 102: `hold[2]` of the event packer keeps its value in reset instead
  of counting down.

Mutants 8 and 102 were compared at the ports of a unit around the changed
module, and mutant 99 at the block's ports with the line buffers' model on
both sides. The units assume that nothing reaches the banks or the event
packer while the banks are cleared after reset. Two proofs of their own show
that from the pixel input on. Without that assumption the bank unit differs,
because the release drops a write request made during the clearing and the
mutant keeps it.

Results
-------

.. list-table::
   :header-rows: 1

   * - Proof
     - Verdict
     - Time
   * - `prove-clearing-writes`
     - EQUIVALENT
     - 7 s
   * - `prove-clearing-events`
     - EQUIVALENT
     - 19 s
   * - Mutant 8, bank unit, writes allowed during the clearing
     - NOT-EQUIVALENT (522-cycle trace)
     - 38 s
   * - Mutant 8, bank unit, with the flags of each side (`prove-mutant-8`)
     - INCONCLUSIVE
     - 834 s
   * - Mutant 99, block ports with the line buffers' model (`prove-mutant-99`)
     - INCONCLUSIVE, 19,771 registers without a partner
     - 1,301 s
   * - Mutant 102, block ports, 2 threads
     - INCONCLUSIVE
     - 1,126 s
   * - Mutant 102, packer unit, with the flags of each side (`prove-mutant-102`)
     - INCONCLUSIVE
     - 839 s
   * - Lanes of 1.1 against 1.0, with stage-3 settings and flag (`prove-lanes`)
     - INCONCLUSIVE, 1,211 registers without a partner
     - 826 s
   * - `prove-lane-settings`: the 1.0 lane copies equal the working set when read
     - EQUIVALENT
     - 187 to 205 s
   * - 1.0 reading the working set one edge late, against 1.1
     - NOT-EQUIVALENT (34-cycle trace)
     - 17 s

The undecided runs all ended with the same line (the tools guide keeps the
checker's lines of this run):

::

   Verdict: INCONCLUSIVE (exit 2): budget-exhausted the search for a relation used up its share at N s;
   no-proof no relation between the registers was found

`make prove-mutants-bad` and `make prove-lanes-bad` refused all seven bad
inputs, from 7 s to 306 s each: the block with `evt_tlast` set in reset, a
bank scheduler that drops its write requests, a packer with one status toggle
set in reset, both clearing units accepting frames before the banks are
cleared, lanes taking tau one stage early, and a lane copy that loads one
stage late.

Relations the checker did not find
----------------------------------

- Mutant 102: during the clearing, the mutant's hold counter is at most 7
  less the clearing address, so it reaches 0 before the clearing ends. This
  is arithmetic between a counter and an address, not a pairing of
  registers.
- Mutant 8: once the release's pending write has gone out, the stored bank
  word equals `pending_data`. This is an equality that holds only under a
  condition, against one indexed word.
- Mutant 99: line buffer 1's read register and the window's top-row
  registers need agree only when the beat in stage 9 is in frame row 2 or
  later.
- Lanes: for a valid beat in stage 3, the `gain_3` and `tau_3` of release 1.1
  must equal release 1.0's copy at `stage_index[3]`. The invariant under it
  is proved (`prove-lane-settings`), and with the argument in
  `checks/README.rst` it gives both releases the same gain and tau for every
  beat. That last step is argued, not proved by the checker. The unit holds
  no event FIFO, so the depths of the two releases (31 and 16) do not enter.

Open
----

None of the three mutants is closed: each proof is undecided, and no bench
case kills one. `prove-mutants` and `prove-lanes` fail and stay listed in the
README. Runs with an open model checker on the units were tried outside the
project and not kept: on mutant 102 it had not converged after 15 minutes,
and on mutant 8 the model let the two sides power up their unreset output
registers apart, which was a fault of the model. The proofs are not part of
CI or of `make signoff`.
