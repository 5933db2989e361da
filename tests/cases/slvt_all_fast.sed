# Bad input for the SLVT share: every cell of the slice takes its SLVT twin
s/_ASAP7_75t_[RL] /_ASAP7_75t_SL /
