Memory release
==============

``make release-check`` builds the run-time copy of the kit under ``build/platform/asap7`` with
the 256x128 shape removed (LEF, Liberty and Verilog) and synthesizes
``tests/cases/release/uses_256x128.sv``, a module with one instance of that shape, against it.
Every flow run uses only that copy.

On the release copy synthesis stops::

    tests/cases/release/uses_256x128.sv:11:3: error: unknown module 'fakeram_256x128'
    Build failed: 1 error, 0 warnings
    release-check: synthesis rejects fakeram_256x128

On the stock kit, as a bad input, the same module synthesizes (``1 fakeram_256x128``, area
1,375.9 um2) and the check fails with ``release-check: synthesis accepted fakeram_256x128``.
