# Instance bounds that a round with new cells must break
set added_limit 10
set moved_share 0.0
