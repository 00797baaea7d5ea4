# Decompositions of banned gates

# These banned families have no allowed member and no allowed AND-OR or OR-AND twin of the same pins. Each stage names a
# cell family, whose smallest allowed size is taken, and ties every input of that cell to an input of the
# banned gate or to an earlier stage. The last stage drives the output.
set decompositions {
  AOI311 {
    {gate AO31 {A1 A1 A2 A2 A3 A3 B B}}
    {output NOR2 {A gate B C}}
  }
  AOI321 {
    {gate AO32 {A1 A1 A2 A2 A3 A3 B1 B1 B2 B2}}
    {output NOR2 {A gate B C}}
  }
  # The twin names its single input C where the banned gate has C1
  AOI331 {
    {gate AO331 {A1 A1 A2 A2 A3 A3 B1 B1 B2 B2 B3 B3 C C1}}
    {invert INV {A gate}}
  }
  OAI311 {
    {gate OA31 {A1 A1 A2 A2 A3 A3 B1 B1}}
    {output NAND2 {A gate B C1}}
  }
  OAI321 {
    {gate OA31 {A1 A1 A2 A2 A3 A3 B1 C}}
    {output OAI21 {A1 B1 A2 B2 B gate}}
  }
  OAI322 {
    {gate OR3 {A A1 B A2 C A3}}
    {second OA22 {A1 B1 A2 B2 B1 C1 B2 C2}}
    {output NAND2 {A gate B second}}
  }
  A2O1A1I {
    {gate AO21 {A1 A1 A2 A2 B B}}
    {output NAND2 {A gate B C}}
  }
  A2O1A1O1I {
    {gate AO21 {A1 A1 A2 A2 B B}}
    {output AOI21 {A1 gate A2 C B D}}
  }
  O2A1O1I {
    {gate OA21 {A1 A1 A2 A2 B B}}
    {output NOR2 {A gate B C}}
  }
  # The flow leaves out HB2xp67 to HB4xp67, so a banned hold buffer becomes a plain buffer and hold
  # repair makes up any delay that it loses
  HB1 {
    {gate BUF {A A}}
  }
}
