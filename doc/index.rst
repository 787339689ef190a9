=====================
Kumara-MLFQ demoter
=====================

The demoter gives every packet of one ingress pipe one of eight
strict-priority queues from the bytes its flow has sent so far. These
documents describe it:

* `Specification <specification.html>`_: the design, its floorplan and
  clocking, and the sizes and budgets.
* `Interface <interface.html>`_: ports, formats, registers and the outcome
  of requests that meet.
* `Integration <integration.html>`_: the views, outline, pins, clocks,
  budgets and supplies for the chip that places the block.
* `Design review <design_review.html>`_: the findings against the plan and
  what covers each.
* `Flow table memory change <memory_change.html>`_: the move from
  fakeregfile_128x64 to two fakeregfile_64x64 banks a way.
