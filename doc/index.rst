Sangli-MMA
==========

Sangli-MMA is the BF16 matrix multiply-accumulate unit of a shader core SIMD,
hardened as one block on ASAP7 with seven metal layers at 800 MHz.

.. toctree::
   :maxdepth: 2

   specification
   interface
   arithmetic
   design_review
   integration
   scan_chains
   release
