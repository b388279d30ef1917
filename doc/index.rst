.. ============================================================================
.. index.rst : contents of the block documents
.. ============================================================================

==================================
Veneer-IPM Injection Phase Monitor
==================================

The ``ipm`` block estimates the charge and arrival phase of every bunch slot
of one button pickup, drives the experiment's injection veto and fits the
phase of newly injected bunches, in IHP SG13G2 at 124.92 MHz.

.. toctree::
   :maxdepth: 2

   specification
   interface
   resets
   front_end
   fit_engine
   test_plan
   design_review
   integration
   eco1
   releases
