# the spare inverter of the change on a stronger master, which changes the base layers
s/^\( *- spare_c16_inv_0 \)INVx2_ASAP7_75t_R /\1INVx3_ASAP7_75t_R /
