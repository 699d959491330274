r09: model check of the slot ordering
=====================================

``make model``, on the models as committed with this record, built both Murphi models with rumur and ran each on four
threads. Neither found an error. The specification's section "Ordering models" gives the
properties, sizes and cuts.

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time
   * - ``ordering_messages``
     - 881,002
     - 2,664,812
     - 8 s
   * - ``ordering_pipeline``
     - 10,028,988
     - 36,321,859
     - 228 s

Both cases of the second review that concern ordering (design review findings 32 and 33) were
reached, as cover properties show. Each model failed on a changed copy: without the close of a
discarded last-flag descriptor the message model found a segment combining into a slot whose
empty codeword had not drained (76,407 states), and with ``drain_wait`` taken at the state read
the cycle model found a wrong ``drain_wait`` in 35 states and, with that invariant taken out, a
deadlock in 72.

The pipeline model needed 228 s on four threads, and 262 s on a second run beside a sign-off run,
too close to its 300 s limit, so ``make model`` now runs each model on eight threads: 124 s for
the pipeline model, beside the same sign-off run.

Not checked: ``make model`` was seen to fail on a 3 s limit and without rumur on the path; the path for an
unreadable result was not tried. The egress taking the next close in the cycle that a drain
ends was found by reasoning to be wrong, and the RTL does not do it, but no model ran that
variant.
