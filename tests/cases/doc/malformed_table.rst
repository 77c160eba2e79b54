A table whose first column is narrower than one of its cells
============================================================

The doc check must reject this file.

=======  ====
Address  Name
=======  ====
0x0010+n PORT
=======  ====
