Descriptor count
================

Synthesis of copies of the RTL at four values of IST_DESCRIPTORS, with clock-gate inference on
(the setup of record 002). The specification plans about 31,000 instances and allows 12 to 24
descriptors.

===============  ===============  ========  =======  ===========  ==========
Descriptors      Cells (buffers)  Without   Flops    Gated flops  Cell area
===============  ===============  ========  =======  ===========  ==========
12               34,598 (2,101)   32,497    9,866    97.4%        0.750 mm2
16               39,271 (2,417)   36,854    10,612   97.5%        0.824 mm2
20               43,797 (2,698)   41,099    11,467   97.7%        0.906 mm2
24               47,828 (3,001)   44,827    12,213   97.9%        0.976 mm2
===============  ===============  ========  =======  ===========  ==========

Each descriptor costs about 1,150 cells, most of them in its two 48-bit time compares, its share of
the selection tree and the read multiplexer. Twelve descriptors come nearest the plan, so
IST_DESCRIPTORS is 12. The count is still 3,600 cells (11.6%) above 31,000, or 1,500 (4.8%) without
buffers. Nothing was padded or cut to reach it.

Before clock-gate inference the same sweep gave 50,023 cells at 12 and 68,697 at 24.
