# ============================================================================
# settings.tcl : synthesis settings for the three levels
# ============================================================================

# ----------------------------------------------------------------------------
# Library
# ----------------------------------------------------------------------------
set lib_dir        $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set corner         SS

# LVT comes first, so it gives the flops and the tie and pass-through cells.
# SLVT is left out of mapping and is kept for timing repair after placement,
# which holds it well under the 35% cap on cells.
set vt_list        {LVT RVT}

# ----------------------------------------------------------------------------
# Cells kept out of mapping
# ----------------------------------------------------------------------------
# The platform bars the fractional-drive cells, scan flops and clock gates.
# DFFHQx4 has no scan twin, and the physical flow swaps DFFHQNx1 to SDFHx1,
# so every other flop is barred from dfflibmap too.
set dont_use       {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set flop_dont_use  {DFFHQNx2* DFFHQNx3* DFFHQx4* DFFL* DFFASR* DHL* DLL* SDF* ICG*}
set flop_cell      DFFHQNx1

# ----------------------------------------------------------------------------
# Mapping
# ----------------------------------------------------------------------------
# The kit's adder map builds ripple chains of FAx1 and HAxp5, so it is left
# out, and carry chains take the Kogge-Stone map instead.
set extra_map      $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v

# ABC runs its own delay script for Liberty with constraints (&nf, then
# buffering and gate sizing against the SS tables) with the clock period as
# its target. On the bank and the front end it gave the fewest cells and the
# best slack of the three scripts tried, ahead of the flow's abc_speed and
# abc_area scripts. Yosys's own coarse ABC pass is skipped (-noabc), so the
# netlist is mapped once, from the generic gates.
set abc_script     ""
set abc_period     1111
set abc_driver     BUFx2_ASAP7_75t_L
set abc_load       3.898

# ----------------------------------------------------------------------------
# Levels
# ----------------------------------------------------------------------------
# Hardened partitions are black boxes at the top. The SRAMs are black boxes
# everywhere, read from their Liberty.
set macro_libs {
    fakeram_256x64.lib
    fakeram7_256x34.lib
    fakeregfile_64x64.lib
}
set blackboxes(msix_bank)      {}
set blackboxes(msix_frontend)  {}
set blackboxes(msix_top)       {msix_bank msix_frontend}

# Instances kept as a hierarchy through mapping. Their cells carry the
# instance name as a prefix in the flat netlist (u_decide.*), so the placer
# can give the decide logic a region of its own.
set kept_instances(msix_bank)     {u_decide}
set kept_instances(msix_frontend) {}
set kept_instances(msix_top)      {}
