"""Bit-exact reference model of the cell-fabric element."""
