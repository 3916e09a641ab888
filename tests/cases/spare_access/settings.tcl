# Settings of the spare access cases: the revision cells' unit
set revision_unit u_revision
