A well-formed document
======================

The doc check must accept this file.

========  ====
Address   Name
========  ====
0x0010+n  PORT
========  ====
