Horgen-LSE
==========

Horgen-LSE is the TCP handshake and first-byte latency sketch engine of one
port group of the telemetry ASIC, built in ASAP7 at 1.125 GHz.

.. toctree::
   :maxdepth: 2

   spec
   interface
   integration
   design_review
