Basalt-IPF
==========

Basalt-IPF is the instruction prefetch and fill-merge engine of a GPU shader
cluster, built in ASAP7 for a core clock of 1.175 GHz. It returns instruction
lines to the four wave schedulers of the cluster from four cache banks, merges
misses to one line, and prefetches ahead of each wave along the hints of its
program.

.. toctree::
   :maxdepth: 2

   specification
   interface
   protocol
   budgets
   flow
   checks
   integration
   design_review
