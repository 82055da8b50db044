Routing and the routed ECO
==========================

Run eco-3 is the flow at commit d40476b from synthesis to the ECO stage. Detailed routing ended with
no router violations and met setup at SS with 26.2 ps to spare, but missed hold at FF by 5.0 ps
(TNS -6.9 ps), on scan-input and port paths, after the hold repair of the clock-tree stage:

.. code-block:: text

   route:  worst slack max 26.2   tns max 0.0   worst slack min -5.0   tns min -6.9
   eco:    Found 22 endpoints with hold violations.
           Resized 432 instances.  Inserted 5960 hold buffers.  No setup violations found
           eco: 11380 nets to route again
           Completing 100% with 0 violations.
   eco:    worst slack max 26.2   tns max 0.0   worst slack min 5.4   tns min 0.0

The ECO stage reads the routed database, extracts parasitics, frees the kit's delay cells and
repairs hold with a 3 ps margin, then strips the wires of every net of a new or moved cell and routes
those nets again. Hold then met by 5.4 ps with setup unchanged. The repair inserted far more cells
than the 22 failing endpoints needed (5,960), which the next round should bound with a smaller
margin. Utilization rose from 74% to 75%.

These figures are the layout program's own, with its extraction. The sign-off figures follow in the
sign-off record.
