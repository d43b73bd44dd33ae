# fails with: unknown pin C of spare_6_2_nand0
# A two-input NAND has pins A, B and Y.

disconnect spare_6_2_nand0 C
