===========
Dunnart-BCE
===========

Dunnart-BCE is the branch-confidence estimator and fetch throttle of an SMT
core, built in ASAP7 at 933.3 MHz. Its documents are listed below.

.. toctree::
   :maxdepth: 2

   specification
   interface
   integration
   design_review
   release
   layout/layout
