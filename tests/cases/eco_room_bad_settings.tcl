# Room targets that no layout of this outline can meet, for the ECO room check's bad input
set eco_room_targets {
    {valley search} u_valley_search.* 0.0 100000
}
