Vaportrail-EVT
==============

Vaportrail-EVT is the cross-subband eigenvector tracking engine of the NR
modem. It tracks the four strongest eigenvectors of a 32-port channel
covariance across the subbands of a report and sends them as a compressed
precoder report.

.. toctree::
   :maxdepth: 1

   specification
   interface
   numerics
   compression
   microarchitecture
   integration
   design_review
