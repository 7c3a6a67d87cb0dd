# the kit's LEFs, for sessions that read DEF
set kit $::env(FLOW_HOME)/platforms/asap7
read_lef $kit/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $kit/lef/fakeregfile_128x64.lef
