First bench pass on the integrated RTL
======================================

The top-level bench was built with Verilator 5.046 on commit ec9da72 (the
top with the T1 tracker compare connected), with ``-O0`` for the C++ because
the bench's main block takes over 30 minutes to compile at the default
``-Os``. Each run of ``design.json`` ran once with ``+period_ns=1.25``.

.. list-table::
   :header-rows: 1

   * - run
     - accepted / answered
     - errors
     - verdict
   * - ``+test=workload +seed=1``
     - 16,970 / 16,970
     - 18
     - fail
   * - ``+test=ops +seed=1``
     - 339 / 339
     - 0
     - pass
   * - ``+test=random +seed=1``
     - 6,024 / 6,024
     - 15
     - fail
   * - ``+test=random +seed=2 +backpressure=1 +latency=random``
     - stopped after 30 errors
     - 30
     - fail
   * - ``+test=review +seed=1``
     - 2,625 / 2,625
     - 0
     - pass
   * - ``+test=ecc +seed=1``
     - 4,014 / 4,014
     - 1
     - fail
   * - ``+test=chain +seed=1``
     - 625 / 625
     - 0
     - pass
   * - ``+test=regport +seed=1``
     - 4,022 / 4,022
     - 8
     - fail
   * - ``+test=reset +seed=1``
     - 3,826 / 3,538
     - 21
     - fail

Nearly every error reads like this one::

   BENCH ERROR cycle 18800: write beat of line 0030030f that was never changed

The block writes back lines that have not changed since they were last read
or written, against the rule that a line goes to memory only when it has
changed. The data in those beats was not reported wrong. The cause has not
been confirmed. The bench's reference model counts a line as changed only when
its value or tags differ after an operation, while the tracker marks a line
dirty on every store, fetch-add, privileged write or tag change, also one that
writes the value already there. The interface's rule ("only when it has
changed since it was read") reads either way. A scratch copy of the reference
model that also counted every successful store, fetch-add, store-when-empty
and privileged write as a change gave exactly the same errors in all nine
runs, so value-equal writes are not the cause. In every error the beat equals
the line as it was at its previous write, so the block writes a line twice
with no operation on it in between. A second suspect, found
while reading the tracker: a T2 change in the same cycle as the entry is
chosen for writeback loses its dirty mark, because the later assignment in the
entry update clears it; that would drop a change rather than add a write. The reset run's 288
unanswered operations were not analysed.

The workload run printed these figures, from a run that failed::

   FIGURE word_ops_per_kcycle 995
   FIGURE same_word_ops_per_kcycle 1000
   FIGURE read_lines_per_kcycle 776
   FIGURE channel_lines_per_kcycle 917
   FIGURE refusal_latency_max_cycles 6

The two line rates miss 990 at 32 tracker entries, as the round trip of about
37 cycles predicts.

Before the ports were connected, the same bench stopped in every long run on
the tracker assertion "re-decision without its tracker entry" and reported
second reads of outstanding lines.

Second pass with the reworked bench
-----------------------------------

The bench now has one ``initial`` block per test and a single register
service process, which took its build from about 29 minutes to about one
minute at Verilator's default optimization. It has twelve runs, adding a
fill-heavy random run, a second reset run at another ``rclk`` phase and the
Murphi counterexample run. On the RTL after commit cd0dbad the twelve runs take
5.0 s together; ops, review, chain and murphi pass, and the other eight fail
with 1 to 18 errors each, all of the form "write beat of line X that was
never changed".

A trace of line 004005b8 in ``+test=random +seed=1`` shows the cause: a
fetch-add with operand 0 accepted at cycle 995, the read command at 1000, the
write command at 1071 and the beat at 1077. The tracker marks a line dirty on
every fetch-add, so an add of zero writes back an unchanged line. The scratch
experiment above, which concluded that value-equal writes were not the cause,
was wrong: its change only fed one of the model's two records of a changed
line. The open choice is between not marking a fetch-add of zero dirty and
rewording the interface rule to "written after an operation that writes it";
neither is made yet.

Third pass: the rule settled
----------------------------

The interface now says that an operation which writes its word makes the line
dirty even when the value written equals the old one, which is what the
tracker does and what a write-back cache user expects. The reference model
marks a line changed on every successful store, fetch-add, store-when-empty,
privileged write and waiter append. On commit a817d14 all twelve runs pass
(build about 1 minute, runs 5 s together), with the same figures as above.

The first run of signoff's mutant check on that RTL stopped before drawing a
mutant: with no mutant on, every run failed on the RTL as Yosys reads it, with
lost tag bits (a tag read returned 0 where the model expected 8). Swapping one
unit at a time for its Yosys reading in the bench found the tag pipe, and a
per-cycle trace of its ports the T2 tag merge ``merged_tags[4 * word +: 4] =
new_tag``. Yosys writes that as a part-select at a negative offset,
``_7408_[$signed(_0129_) +: 32]``, which Verilator reads as zero. The merge is
now a select per word, and the Yosys reading passes all runs. The synthesized
netlist maps the shift to gates, so it was not affected.

The mutant check then caught 23 of the 30 mutants drawn over all modules (2
more were proved equivalent), short of 26, and passed the 20 drawn in control
logic. The survivors over all modules are the eviction victim's choice mask,
the scrub picker's tree, the correction of protected bit 299, a D1 write
enable stuck on, the command arbiter's rotation, the sweep term of the STATUS
ready bit and one entry of the T2 new-tag table (a tag value with forward and
waiters both set). The bench is being extended for them (retry liveness,
single-bit errors at every position, STATUS during the sweep, every tag
value).
