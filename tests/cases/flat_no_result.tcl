# A flat-timing session script that ends cleanly but gives no result
puts "nothing timed"
