Protocol models
===============

The miss and replay protocol was checked with two Murphi models under rumur (``make model``,
four threads). Both run at two sets, two ways, three miss entries and a replay queue of three,
with read errors, so that a set can be fully held while the miss table still has room.

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time
     - Result
   * - ``erc_messages``
     - 4,765,880
     - 14,949,516
     - 123 s
     - no error
   * - ``erc_pipeline`` (same-set stall)
     - 3,494,208
     - 15,635,328
     - 93 s
     - no error, no deadlock

With one rule of the plan removed at a time, the pipeline model gave five counterexamples:
admission that does not count the lookup in C2 overflows the replay queue; an arbiter that
sees a fill's commit request in its own grant cycle grants a second commit slot; a merge into
a committed entry merges into an entry that its last replay has just freed; without the
forward (or the stall) one key takes two entries; a failed commit that keeps its tag lets a
later hit read the failed row without the error flag. Each became a bench case in the
``collisions`` or ``errors`` run.

The RTL then replaced the plan's forward of a C2 allocation to the lookup in C1 by a one-cycle
stall of a same-set lookup, because the forward put the grant of about 250 flop enables behind
the tag compare (-178 ps in a trial placement of the lookup control). The pipeline model was
changed to the stall and passes; a copy without the stall fails after 894 states with "second
uncommitted entry for one key". The full size (four ways, 128 sets, 16 entries, a 128-entry
queue, five-beat fills) was not model-checked, and the pipeline model has no liveness
property, because rumur's liveness pass ran at about 2,000 states a second.
