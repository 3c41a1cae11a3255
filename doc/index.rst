.. ============================================================================
.. index.rst: contents of the Helsingor-BTD documents
.. ============================================================================

=============
Helsingor-BTD
=============

Helsingor-BTD is a SpaceFibre broadcast and time-distribution companion chip in IHP SG13G2. Its
documents are listed below.

.. table:: Documents

   ==========================================================  ==============================================
   Document                                                    Content
   ==========================================================  ==============================================
   `Design Specification <specification.html>`_                levels, clocks, budgets, floorplan, power
   `Interface Specification <interface.html>`_                 pins, messages, registers, resets
   `Integration Notes <integration.html>`_                     supplies, bring-up, scan, hand-off, tools
   `Design Review <design_review.html>`_                       faults found in the plan and their cover
   ==========================================================  ==============================================
