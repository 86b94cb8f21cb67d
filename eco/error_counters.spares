# release 1.2 on release 1.1's spares
# Each function takes one unused spare of its master and joins its inputs to nets that release 1.1 already has. The
# drivers are checked before anything is wired, so that a start that names its nets otherwise stops the stage. loads
# lists each pin that the spare's output takes over, with the net that the pin leaves.
# A counter holds without an event or at 255: bits 0 to 6 come from the incrementer's carry into bit 7. ID bit 0 is
# set on an ID read, which release 1.1's select for bit 1 (ID or CONFIG) and paddr[2] low single out.
set spare_functions {
  cadence_errors_hold {
    master AO22x1_ASAP7_75t_R
    inputs {A1 _010845_ A2 _010286_ B1 _007705_ B2 _007705_}
    drivers {_010845_ _055155_/Y _010286_ _054596_/Y _007705_ u_input_buffer.err_cadence$_SDFF_PP0_/QN}
    loads {_055136_/B _007705_}
  }
  missing_strobes_hold {
    master AO22x1_ASAP7_75t_R
    inputs {A1 _010869_ A2 _010302_ B1 _007706_ B2 _007706_}
    drivers {_010869_ _055179_/Y _010302_ _054612_/Y _007706_ u_input_buffer.err_missing$_DFF_P_/QN}
    loads {_055161_/B _007706_}
  }
  rate_errors_hold {
    master AO22x1_ASAP7_75t_R
    inputs {A1 _010895_ A2 _010318_ B1 _007707_ B2 _007707_}
    drivers {_010895_ _055205_/Y _010318_ _054628_/Y _007707_ u_input_buffer.err_rate$_DFF_P_/QN}
    loads {_055185_/B _007707_}
  }
  id_read_bit0 {
    master AO22x1_ASAP7_75t_R
    inputs {A1 eco__009799_ A2 eco__009799_ B1 eco_net5513 B2 _009152_}
    drivers {eco__009799_ eco__052650_/Y eco_net5513 eco5901/Y _009152_ _053462_/Y}
    loads {eco__052651_/A2 eco__009799_ eco__052651_/A3 eco__009799_}
  }
}
